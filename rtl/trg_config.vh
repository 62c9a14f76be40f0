`ifndef TRG_CONFIG_VH
`define TRG_CONFIG_VH

// trigger terms per lane
`define TRG_TERMS 3

// the top's own scan chains
`define TRG_TOP_CHAINS 16

`endif
