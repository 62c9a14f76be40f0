`timescale 1ns/1ps

`include "trg_config.vh"

package trg_model_pkg;

  localparam int TERMS = `TRG_TERMS;
  localparam int LANES = 8;
  localparam int SAMPLES = 96;
  localparam int RESTART_CYCLES = 16;
  localparam int SNAPSHOTS = 512;

  typedef struct packed {
    logic            valid;
    logic            lock;
    logic [4:0]      hit;
    logic [4:0][6:0] index;
  } tile_event_t;

  typedef struct packed {
    logic [1:0]       state;
    logic [3:0][15:0] mean;
    logic [2:0][7:0]  threshold;
  } lane_status_t;

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } lock_state_t;

  class trg_lane;

    // configuration, loaded from the register file before each word
    bit [7:0]  nominal [4];
    int        gain;
    int        frame_length;
    int        lock_count;
    int        loss_count;
    bit [63:0] marker;
    bit [63:0] pattern [TERMS];
    bit [63:0] mask [TERMS];
    int        offset [TERMS];

    // lane state
    int           mean [4];
    bit [23:0]    threshold_ring [7];
    int           ring_index;
    bit [1:0]     previous_level;
    bit [61:0]    history;
    bit [1:0]     state;
    int           frame_position;
    int           confirmations;
    int           misses;
    lane_status_t snapshot [SNAPSHOTS];

    function new();
      for (int k = 0; k < 4; k++)
        nominal[k] = 8'(32 + 64 * k);
      gain = 8;
      frame_length = 4096;
      lock_count = 3;
      loss_count = 3;
      marker = '0;
      for (int t = 0; t < TERMS; t++) begin
        pattern[t] = '0;
        mask[t] = '0;
        offset[t] = 0;
      end
      for (int i = 0; i < SNAPSHOTS; i++)
        snapshot[i] = '0;
      reset();
    endfunction

    function bit [23:0] thresholds_now();
      bit [23:0] value;
      for (int j = 0; j < 3; j++)
        value[8*j +: 8] = 8'((mean[j] + mean[j+1]) >> 9);
      return value;
    endfunction

    function void reset();
      for (int k = 0; k < 4; k++)
        mean[k] = int'(nominal[k]) << 8;
      for (int i = 0; i < 7; i++)
        threshold_ring[i] = thresholds_now();
      ring_index = 0;
      previous_level = '0;
      history = '0;
      state = HUNT;
      frame_position = 0;
      confirmations = 0;
      misses = 0;
    endfunction

    function lane_status_t status();
      lane_status_t value;
      value.state = state;
      for (int k = 0; k < 4; k++)
        value.mean[k] = 16'(mean[k]);
      value.threshold = thresholds_now();
      return value;
    endfunction

    function void record(longint cycle);
      snapshot[int'(cycle % SNAPSHOTS)] = status();
    endfunction

    function bit window_match(bit [253:0] symbols, int index, bit [63:0] value, bit [63:0] care);
      return ((symbols[2*index +: 64] ^ value) & care) == 64'd0;
    endfunction

    // hits and the lock bit use the state left by the previous valid word
    function tile_event_t evaluate(bit [253:0] symbols);
      tile_event_t result;
      int          length;
      int          index;
      int          target;
      int          needed;

      result = '0;
      length = frame_length;
      result.valid = 1'b1;
      result.lock = (state == LOCKED);

      if (state == LOCKED) begin
        for (int t = 0; t < TERMS; t++) begin
          if (offset[t] < length) begin
            target = (offset[t] + 31) % length;
            index = (target - frame_position + length) % length;
            if (index < SAMPLES && window_match(symbols, index, pattern[t], mask[t])) begin
              result.hit[t] = 1'b1;
              result.index[t] = 7'(index);
            end
          end
        end
      end

      case (state)
        HUNT: begin
          for (int i = 0; i < SAMPLES; i++) begin
            if (window_match(symbols, i, marker, '1)) begin
              frame_position = (31 - i + length) % length;
              state = CONFIRM;
              confirmations = 0;
              break;
            end
          end
        end
        CONFIRM: begin
          index = (31 - frame_position + length) % length;
          if (index < SAMPLES) begin
            if (window_match(symbols, index, marker, '1)) begin
              confirmations++;
              needed = (lock_count == 0) ? 1 : lock_count;
              if (confirmations >= needed) begin
                state = LOCKED;
                misses = 0;
              end
            end else begin
              state = HUNT;
            end
          end
        end
        LOCKED: begin
          index = (31 - frame_position + length) % length;
          if (index < SAMPLES) begin
            if (window_match(symbols, index, marker, '1)) begin
              misses = 0;
            end else begin
              misses++;
              needed = (loss_count == 0) ? 1 : loss_count;
              if (misses >= needed)
                state = HUNT;
            end
          end
        end
        default: state = HUNT;
      endcase

      frame_position = (frame_position + SAMPLES) % length;
      return result;
    endfunction

    // one sample cycle of a running lane
    function tile_event_t process(bit valid, bit [767:0] data);
      tile_event_t result;
      bit [23:0]   used;
      bit [1:0]    level [SAMPLES];
      longint      sum [4];
      longint      count [4];
      bit [253:0]  symbols;
      bit [1:0]    gray;
      bit [7:0]    sample;
      longint      error;
      longint      next;

      result = '0;
      result.lock = (state == LOCKED);
      used = threshold_ring[ring_index];

      if (valid) begin
        for (int k = 0; k < 4; k++) begin
          sum[k] = 0;
          count[k] = 0;
        end

        // slicer
        for (int i = 0; i < SAMPLES; i++) begin
          sample = data[8*i +: 8];
          level[i] = 2'(int'(sample >= used[7:0]) + int'(sample >= used[15:8]) + int'(sample >= used[23:16]));
          sum[level[i]] += sample;
          count[level[i]] += 1;
        end

        // precoder inversion and gray decode
        symbols = '0;
        symbols[61:0] = history;
        for (int i = 0; i < SAMPLES; i++) begin
          gray = level[i] + ((i == 0) ? previous_level : level[i-1]);
          symbols[62 + 2*i +: 2] = {gray[1], gray[1] ^ gray[0]};
        end
        previous_level = level[SAMPLES-1];
        history = symbols[253:192];

        result = evaluate(symbols);

        // first-order mean update
        for (int k = 0; k < 4; k++) begin
          error = 256 * sum[k] - count[k] * longint'(mean[k]);
          next = longint'(mean[k]) + (error >>> gain);
          if (next < 0)
            next = 0;
          if (next > 65535)
            next = 65535;
          mean[k] = int'(next);
        end
      end

      threshold_ring[ring_index] = thresholds_now();
      ring_index = (ring_index + 1) % 7;
      return result;
    endfunction

  endclass

  // the span of presentation cycles in which a lane or the merge may change either way
  class trg_window;
    longint first;
    longint last;
    bit     old_value;
    bit     new_value;
    bit     moved;

    function new(longint first_cycle, longint last_cycle, bit old_state, bit new_state);
      first = first_cycle;
      last = last_cycle;
      old_value = old_state;
      new_value = new_state;
      moved = 1'b0;
    endfunction
  endclass

  class trg_entry;
    longint      cycle;
    bit [63:0]   timestamp;
    bit          in_reset;
    tile_event_t lane_event [LANES];
    bit [7:0]    running;
    bit [7:0]    could_run;
    bit          merge;
    trg_window   lane_window [LANES];
    trg_window   merge_window;

    function new();
      cycle = 0;
      timestamp = '0;
      in_reset = 1'b0;
      running = '0;
      could_run = '0;
      merge = 1'b0;
      merge_window = null;
      for (int l = 0; l < LANES; l++) begin
        lane_event[l] = '0;
        lane_window[l] = null;
      end
    endfunction
  endclass

  class trg_model;

    // register file
    bit [31:0] lane_config [LANES][64];
    bit [7:0]  arm;
    bit        merge;
    bit [39:0] amask;
    bit [39:0] bmask;

    // sample domain
    trg_lane   lane [LANES];
    bit [7:0]  arm_run;
    bit [7:0]  arm_process;
    longint    process_until [LANES];
    longint    quiet_until [LANES];
    bit        merge_run;
    bit [3:0]  pin_history;
    int        restart_left;
    bit [63:0] timestamp;
    longint    timestamp_base;
    bit        pending;
    longint    cycle;
    bit        in_reset;
    bit        restarting;
    trg_entry  entries [$];
    trg_entry  current;
    trg_window lane_window [LANES];
    trg_window merge_window;
    string     bench_fault;

    function new();
      for (int l = 0; l < LANES; l++) begin
        lane[l] = new();
        arm_run[l] = 1'b0;
        arm_process[l] = 1'b0;
        process_until[l] = 0;
        quiet_until[l] = 0;
        lane_window[l] = null;
      end
      merge_window = null;
      merge_run = 1'b0;
      pin_history = '0;
      restart_left = RESTART_CYCLES;
      timestamp = '0;
      timestamp_base = 0;
      pending = 1'b0;
      cycle = 0;
      in_reset = 1'b1;
      restarting = 1'b0;
      current = null;
      bench_fault = "";
      reset_registers();
    endfunction

    function bit [39:0] term_bits();
      bit [39:0] value;
      for (int b = 0; b < 40; b++)
        value[b] = ((b % 5) < TERMS);
      return value;
    endfunction

    function void reset_registers();
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < 64; w++)
          lane_config[l][w] = '0;
        lane_config[l][0] = 32'hE0A0_6020;
        lane_config[l][1] = 32'h0000_0008;
        lane_config[l][2] = 32'h0303_1000;
      end
      arm = '0;
      merge = 1'b0;
      amask = '0;
      bmask = '0;
    endfunction

    // registers

    function bit is_lane(int address);
      return address < 'h800;
    endfunction

    function bit is_status(int address);
      return is_lane(address) && (address & 'hFC) >= 'hE0 && (address & 'hFC) <= 'hEC;
    endfunction

    function bit [31:0] writable(int address);
      int word;
      word = (address >> 2) & 'h3F;
      if (is_lane(address)) begin
        case (word)
          0: return 32'hFFFF_FFFF;
          1: return 32'h0000_000F;
          2: return 32'h0F0F_1FFF;
          4: return 32'hFFFF_FFFF;
          5: return 32'hFFFF_FFFF;
          default: begin
            if (word >= 8 && word < 8 + 8 * TERMS) begin
              case ((word - 8) % 8)
                0, 1, 2, 3: return 32'hFFFF_FFFF;
                4: return 32'h0000_0FFF;
                default: return '0;
              endcase
            end
            return '0;
          end
        endcase
      end
      case (address & 'hFFC)
        'h800: return 32'h0000_00FF;
        'h804: return 32'h0000_0001;
        'h808, 'h810: return term_bits()[31:0];
        'h80C, 'h814: return {24'd0, term_bits()[39:32]};
        default: return '0;
      endcase
    endfunction

    function bit [31:0] read(int address);
      int l;
      int word;
      l = (address >> 8) & 7;
      word = (address >> 2) & 'h3F;
      if (is_lane(address))
        return lane_config[l][word] & writable(address);
      case (address & 'hFFC)
        'h800: return {24'd0, arm};
        'h804: return {31'd0, merge};
        'h808: return amask[31:0];
        'h80C: return {24'd0, amask[39:32]};
        'h810: return bmask[31:0];
        'h814: return {24'd0, bmask[39:32]};
        'h818: return {24'd0, 4'd8, 4'(TERMS)};
        default: return '0;
      endcase
    endfunction

    function bit [31:0] strobe_bits(bit [3:0] strobe);
      bit [31:0] value;
      for (int b = 0; b < 4; b++)
        value[8*b +: 8] = {8{strobe[b]}};
      return value;
    endfunction

    function bit refused(int address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      int        length;
      if (is_lane(address)) begin
        if (arm[(address >> 8) & 7])
          return 1'b1;
        if (((address >> 2) & 'h3F) == 2) begin
          value = (read(address) & ~strobe_bits(strobe)) | (data & strobe_bits(strobe));
          length = int'(value[12:0]);
          return length < 128 || length > 4096;
        end
        return 1'b0;
      end
      case (address & 'hFFC)
        'h808, 'h80C, 'h810, 'h814: return merge;
        default: return 1'b0;
      endcase
    endfunction

    // returns 1 for a refused write
    function bit write(int address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] bytes;
      bit [31:0] keep;
      bit [31:0] value;
      int        l;
      int        word;
      int        length;

      bytes = strobe_bits(strobe);
      keep = writable(address);
      l = (address >> 8) & 7;
      word = (address >> 2) & 'h3F;

      if (is_lane(address)) begin
        if (arm[l])
          return 1'b1;
        value = ((lane_config[l][word] & ~bytes) | (data & bytes)) & keep;
        if (word == 2) begin
          length = int'(value[12:0]);
          if (length < 128 || length > 4096)
            return 1'b1;
        end
        if (keep != 0)
          lane_config[l][word] = value;
        return 1'b0;
      end

      case (address & 'hFFC)
        'h800: arm = 8'(((32'(arm) & ~bytes) | (data & bytes)) & keep);
        'h804: merge = 1'(((32'(merge) & ~bytes) | (data & bytes)) & keep);
        'h808, 'h80C, 'h810, 'h814: begin
          if (merge)
            return 1'b1;
          value = ((read(address) & ~bytes) | (data & bytes)) & keep;
          case (address & 'hFFC)
            'h808: amask[31:0] = value;
            'h80C: amask[39:32] = value[7:0];
            'h810: bmask[31:0] = value;
            default: bmask[39:32] = value[7:0];
          endcase
        end
        default: ;
      endcase
      return 1'b0;
    endfunction

    function void load_config(int l);
      bit [31:0] level;
      bit [31:0] frame;
      level = lane_config[l][0];
      frame = lane_config[l][2];
      for (int k = 0; k < 4; k++)
        lane[l].nominal[k] = level[8*k +: 8];
      lane[l].gain = int'(lane_config[l][1][3:0]);
      lane[l].frame_length = int'(frame[12:0]);
      lane[l].lock_count = int'(frame[19:16]);
      lane[l].loss_count = int'(frame[27:24]);
      lane[l].marker = {lane_config[l][5], lane_config[l][4]};
      for (int t = 0; t < TERMS; t++) begin
        lane[l].pattern[t] = {lane_config[l][9 + 8*t], lane_config[l][8 + 8*t]};
        lane[l].mask[t] = {lane_config[l][11 + 8*t], lane_config[l][10 + 8*t]};
        lane[l].offset[t] = int'(lane_config[l][12 + 8*t][11:0]);
      end
    endfunction

    // sample domain changes that cross from the APB domain

    function void arm_rise(int l, longint quiet_cycles);
      arm_run[l] = 1'b1;
      arm_process[l] = 1'b1;
      process_until[l] = 64'h7FFF_FFFF_FFFF_FFFF;
      quiet_until[l] = cycle + quiet_cycles;
      load_config(l);
      lane[l].reset();
    endfunction

    function void arm_fall(int l, longint first, longint last);
      trg_window window;
      window = new(first, last, 1'b1, 1'b0);
      lane_window[l] = window;
      foreach (entries[i])
        if (entries[i].cycle >= first)
          entries[i].lane_window[l] = window;
      arm_run[l] = 1'b0;
      process_until[l] = last;
    endfunction

    function void merge_change(bit value, longint first, longint last);
      trg_window window;
      window = new(first, last, merge_run, value);
      merge_window = window;
      foreach (entries[i])
        if (entries[i].cycle >= first)
          entries[i].merge_window = window;
      merge_run = value;
    endfunction

    // words in flight when the sample reset asserts either leave whole or not at all
    function void reset_cut(longint first, longint last);
      trg_window window;
      window = new(first, last, merge_run, 1'b0);
      merge_window = window;
      foreach (entries[i])
        if (entries[i].cycle >= first)
          entries[i].merge_window = window;
    endfunction

    // an APB reset clears ARM and MERGE, and the lanes stop some cycles later
    function void apb_reset(longint first, longint last);
      for (int l = 0; l < LANES; l++)
        if (arm_run[l])
          arm_fall(l, first, last);
      merge_change(1'b0, first, last);
      arm = '0;
      merge = 1'b0;
    endfunction

    // one presentation cycle: begin_cycle, present for every lane, end_cycle
    function void begin_cycle(longint now, bit reset_pin);
      cycle = now;
      in_reset = !(pin_history[1] & pin_history[2] & pin_history[3]);
      pin_history = {pin_history[2:0], reset_pin};

      if (pin_history[0] == 1'b0 && pin_history[1] == 1'b1)
        reset_cut(cycle - 14, cycle + 2);

      current = new();
      current.cycle = cycle;
      current.in_reset = in_reset;
      current.timestamp = timestamp;
      current.merge = merge_run;
      if (merge_window != null && cycle <= merge_window.last)
        current.merge_window = merge_window;

      restarting = 1'b0;
      if (in_reset) begin
        restart_left = RESTART_CYCLES;
        timestamp = '0;
        timestamp_base = cycle + 1;
      end else begin
        timestamp = timestamp + 1;
        if (restart_left > 0) begin
          restarting = 1'b1;
          restart_left--;
        end
      end
    endfunction

    function void present(int l, bit valid, bit [767:0] data);
      tile_event_t result;
      result = '0;
      if (in_reset || restarting) begin
        load_config(l);
        lane[l].reset();
      end else if (arm_process[l]) begin
        if (valid && cycle < quiet_until[l])
          bench_fault = $sformatf("lane %0d presented a word %0d cycles after its arm rose", l, cycle - quiet_until[l] + 40);
        load_config(l);
        result = lane[l].process(valid, data);
        if (cycle >= process_until[l])
          arm_process[l] = 1'b0;
      end
      lane[l].record(cycle);
      current.lane_event[l] = result;
      current.could_run[l] = !in_reset && !restarting;
      current.running[l] = arm_run[l] && !in_reset && !restarting;
      if (lane_window[l] != null && cycle <= lane_window[l].last)
        current.lane_window[l] = lane_window[l];
    endfunction

    function void end_cycle();
      entries.push_back(current);
      while (entries.size() > 64)
        void'(entries.pop_front());
    endfunction

    // merge of one presentation cycle
    function void merge_word(trg_entry entry, bit [7:0] running, bit merge_on, bit pending_in,
                             output bit valid_out, output bit [127:0] data, output bit pending_out);
      bit [39:0] hits;
      int        index [40];
      bit [7:0]  lock;
      bit        any_valid;
      bit        a_match;
      bit        b_match;
      bit        trigger;
      int        a_first;
      int        a_last;
      int        b_last;

      hits = '0;
      lock = '0;
      any_valid = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (running[l]) begin
          any_valid |= entry.lane_event[l].valid;
          lock[l] = entry.lane_event[l].lock;
          for (int t = 0; t < TERMS; t++) begin
            hits[5*l + t] = entry.lane_event[l].hit[t];
            index[5*l + t] = int'(entry.lane_event[l].index[t]);
          end
        end
      end

      valid_out = 1'b0;
      data = '0;
      pending_out = pending_in;
      if (entry.in_reset || !merge_on) begin
        pending_out = 1'b0;
        return;
      end
      if (!any_valid)
        return;

      a_match = 1'b0;
      b_match = 1'b0;
      a_first = 1000;
      a_last = -1;
      b_last = -1;
      for (int b = 0; b < 40; b++) begin
        if (hits[b] && amask[b]) begin
          a_match = 1'b1;
          if (index[b] < a_first)
            a_first = index[b];
          if (index[b] > a_last)
            a_last = index[b];
        end
        if (hits[b] && bmask[b]) begin
          b_match = 1'b1;
          if (index[b] > b_last)
            b_last = index[b];
        end
      end

      trigger = b_match && (pending_in || (a_match && a_first < b_last));
      pending_out = (a_match && (!b_match || a_last >= b_last)) || (pending_in && !b_match);

      valid_out = 1'b1;
      data[63:0] = entry.timestamp;
      data[103:64] = hits;
      data[111:104] = lock;
      data[112] = a_match;
      data[113] = b_match;
      data[114] = trigger;
      data[115] = pending_out;
      data[122:116] = b_match ? 7'(b_last) : 7'd0;
    endfunction

    function string describe(bit valid, bit [127:0] data);
      return $sformatf("valid %0d ts %0d hit %010h lock %02h a %0d b %0d trig %0d pend %0d bidx %0d top %02h",
                       valid, data[63:0], data[103:64], data[111:104], data[112], data[113], data[114],
                       data[115], data[122:116], data[127:123]);
    endfunction

    // compares the event word seen in cycle now with the word presented in cycle now-11;
    // returns 0 and a report on a mismatch
    function bit check(longint now, bit valid_seen, bit [127:0] data_seen, output string report);
      trg_entry  entry;
      trg_window items [$];
      bit [7:0]  running;
      bit        merge_on;
      bit        valid_out;
      bit [127:0] data;
      bit        pending_out;
      bit        first_valid;
      bit [127:0] first_data;
      bit        first_pending;
      int        count;
      int        moves;
      int        lane_of [$];

      report = "";
      entry = null;
      while (entries.size() > 0 && entries[0].cycle < now - 11)
        void'(entries.pop_front());
      if (entries.size() > 0 && entries[0].cycle == now - 11)
        entry = entries.pop_front();
      if (entry == null) begin
        if (valid_seen !== 1'b0 || data_seen !== '0) begin
          report = $sformatf("no word expected, got %s", describe(valid_seen, data_seen));
          return 1'b0;
        end
        return 1'b1;
      end

      // items that may still change inside their window
      for (int l = 0; l < LANES; l++)
        if (entry.lane_window[l] != null && !entry.lane_window[l].moved) begin
          items.push_back(entry.lane_window[l]);
          lane_of.push_back(l);
        end
      if (entry.merge_window != null && !entry.merge_window.moved) begin
        items.push_back(entry.merge_window);
        lane_of.push_back(-1);
      end
      count = items.size();

      for (int wanted = 0; wanted <= count; wanted++) begin
        for (int choice = 0; choice < (1 << count); choice++) begin
          if ($countones(choice) != wanted)
            continue;
          for (int l = 0; l < LANES; l++) begin
            if (entry.lane_window[l] == null)
              running[l] = entry.running[l];
            else
              running[l] = entry.could_run[l] && entry.lane_window[l].new_value;
          end
          merge_on = (entry.merge_window == null) ? entry.merge : entry.merge_window.new_value;
          for (int i = 0; i < count; i++) begin
            if (!choice[i]) begin
              if (lane_of[i] >= 0)
                running[lane_of[i]] = entry.could_run[lane_of[i]] && items[i].old_value;
              else
                merge_on = items[i].old_value;
            end
          end
          merge_word(entry, running, merge_on, pending, valid_out, data, pending_out);
          if (wanted == 0 && choice == 0) begin
            first_valid = valid_out;
            first_data = data;
            first_pending = pending_out;
          end
          if (valid_out === valid_seen && data === data_seen) begin
            for (int i = 0; i < count; i++)
              if (choice[i])
                items[i].moved = 1'b1;
            pending = pending_out;
            return 1'b1;
          end
        end
      end

      pending = first_pending;
      report = $sformatf("word of cycle %0d: expected %s, got %s", entry.cycle,
                         describe(first_valid, first_data), describe(valid_seen, data_seen));
      return 1'b0;
    endfunction

    // status holding register contents for a read of lane l, status word word (0 to 3)
    function bit [31:0] status_word(lane_status_t value, int word);
      case (word)
        0: return {30'd0, value.state};
        1: return {value.mean[1], value.mean[0]};
        2: return {value.mean[3], value.mean[2]};
        default: return {8'd0, value.threshold};
      endcase
    endfunction

    function bit status_seen(int l, int word, bit [31:0] value, longint first, longint last);
      if (last - first >= SNAPSHOTS)
        first = last - SNAPSHOTS + 1;
      for (longint c = first; c <= last; c++)
        if (status_word(lane[l].snapshot[int'(c % SNAPSHOTS)], word) == value)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit [31:0] status_now(int l, int word);
      return status_word(lane[l].status(), word);
    endfunction

  endclass

endpackage
