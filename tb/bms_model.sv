package bms_model_pkg;

  localparam int EVICTION_DEPTH = 6;
  localparam int PREFILL_BEATS = 8;
  localparam int SWEEP_WORDS = 2048;

  localparam bit [38:0] CLEARED_LO = 39'h00_0000_0000;
  localparam bit [38:0] CLEARED_HI = 39'h60_0000_0000;

  localparam bit [63:0] ID_VALUE = 64'h0000_0000_424D_5301;
  localparam bit [63:0] CONTROL_RESET = 64'h3;

  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_ERROR_STATUS = 2;
  localparam int REG_RECORDS_WRITTEN = 3;
  localparam int REG_INVALIDATES = 4;
  localparam int REG_REFILLS = 5;
  localparam int REG_BEATS = 6;
  localparam int REG_BEATS_SQUASHED = 7;
  localparam int REG_BANK_CONFLICTS = 8;
  localparam int REG_OVERFLOWS = 9;
  localparam int REG_PARITY_ERRORS = 10;

  // random numbers

  class bms_random;
    bit [63:0] state;

    function new(bit [63:0] seed = 64'h1);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // record encoding

  function automatic bit [75:0] predecode_line(input bit [511:0] line);
    bit [75:0] data;
    int count;
    data = '0;
    count = 0;
    for (int slot = 0; slot < 16; slot++) begin
      bit [31:0] word;
      bit [5:0] opcode;
      bit [23:0] li;
      bit [13:0] bd;
      bit direct;
      bit recordable;
      bit [2:0] kind;
      bit [17:0] offset;
      bit [3:0] slot_index;
      word = line[32*slot +: 32];
      opcode = word[31:26];
      li = word[25:2];
      bd = word[15:2];
      direct = 0;
      recordable = 0;
      kind = 0;
      offset = 0;
      if (opcode == 6'd18) begin
        direct = 1;
        recordable = !word[1] && (li[23:17] == 7'h00 || li[23:17] == 7'h7f);
        kind = word[0] ? 3'd2 : 3'd1;
        offset = li[17:0];
      end else if (opcode == 6'd16) begin
        direct = 1;
        recordable = !word[1];
        kind = word[0] ? 3'd4 : 3'd3;
        offset = {{4{bd[13]}}, bd};
      end
      slot_index = slot[3:0];
      if (direct) begin
        if (recordable && count < 3) begin
          data[25*count +: 25] = {slot_index, kind, offset};
          count++;
        end else begin
          data[75] = 1'b1;
        end
      end
    end
    return data;
  endfunction

  function automatic bit [77:0] encode_record(input bit [75:0] data, input bit flip_low, input bit flip_high);
    bit [38:0] low;
    bit [38:0] high;
    low = {^data[37:0] ^ flip_low, data[37:0]};
    high = {^data[75:38] ^ flip_high, data[75:38]};
    return {high, low};
  endfunction

  function automatic bit [94:0] expand_entry(input bit [24:0] field, input bit [41:0] line_addr);
    bit [3:0] slot;
    bit [2:0] kind;
    bit [17:0] offset;
    bit [45:0] branch;
    bit [45:0] target;
    slot = field[24:21];
    kind = field[20:18];
    offset = field[17:0];
    if (kind == 0) return '0;
    branch = {line_addr, slot};
    target = branch + {{28{offset[17]}}, offset};
    return {kind, branch, target};
  endfunction

  // pipeline contents

  typedef struct packed {
    bit invalidate;
    bit [9:0] set;
    bit [3:0] way;
    bit [511:0] line;
  } write_entry_t;

  typedef struct packed {
    bit valid;
    bit invalidate;
    bit [9:0] set;
    bit [3:0] way;
    bit [75:0] data;
  } predecode_t;

  typedef struct packed {
    bit valid;
    bit invalidate;
    bit disabled;
    bit overflow;
    bit [9:0] set;
    bit [3:0] way;
    bit [77:0] record;
  } compact_t;

  typedef struct packed {
    bit valid;
    bit [9:0] set;
    bit [3:0] way;
    bit [41:0] line_addr;
    bit [3:0] epoch;
    bit epoch_changed;
    bit hazard;
    bit [77:0] record;
    bit [31:0] tag;
    bit [63:0] edge_accepted;
  } read_slot_t;

  typedef struct packed {
    bit [284:0] entry;
    bit overflow;
    bit [3:0] epoch;
    bit cleared;
    bit queued;
    bit [31:0] tag;
    bit [63:0] edge_accepted;
  } beat_t;

  typedef struct packed {
    bit rst_n;
    bit ev_valid;
    bit [9:0] ev_set;
    bit [3:0] ev_way;
    bit [511:0] ev_line;
    bit inv_valid;
    bit [9:0] inv_set;
    bit [3:0] inv_way;
    bit rf_valid;
    bit [9:0] rf_set;
    bit [3:0] rf_way;
    bit [41:0] rf_line_addr;
    bit [3:0] rf_epoch;
    bit [31:0] rf_tag;
    bit pf_ready;
  } l2_in_t;

  typedef struct packed {
    bit ev_ready;
    bit inv_ready;
    bit rf_ready;
    bit pf_valid;
    bit [284:0] pf_entry;
    bit pf_overflow;
    bit [3:0] pf_epoch;
    bit pf_stale;
  } l2_out_t;

  // clk_l2 domain of the block, one call of step() for each edge

  class bms_model;
    bit [63:0] edge_count;
    bit sync_first;
    bit sync_second;
    bit init_done;
    bit [63:0] release_edge;
    bit [63:0] init_edges;

    bit ev_ready_q;
    bit rf_ready_q;

    write_entry_t buffer[$];
    predecode_t pd;
    compact_t cmp;
    int hold_run;

    read_slot_t rq;
    read_slot_t ad;
    read_slot_t rd;
    bit ex_valid;
    beat_t ex;
    beat_t queue[$];
    bit head_valid;
    beat_t head;
    bit stale;
    bit [3:0] last_epoch;

    bit [77:0] store[16384];

    bit [3:0] control;
    bit [17:0] error_status;
    bit error_status_unknown;
    bit [63:0] count_low[16];
    bit [63:0] count_high[16];

    // what the last edge did
    bit fired_ev;
    bit fired_inv;
    bit fired_rf;
    bit fired_beat;
    beat_t taken;
    bit held;
    bit ready_drop;
    int squashed;
    bit in_reset;
    bit parity_error_seen;

    // register access window
    // the interface document leaves free which clk_l2 edge serves an access, so a read may return any value
    // the register held while the access was open, and a write may land at any edge inside it
    bit access_open;
    int access_addr;
    bit [63:0] access_events;
    bit access_reset;
    bit [63:0] segment_low[$];
    bit [63:0] segment_high[$];

    function new();
      edge_count = 0;
      sync_first = 0;
      sync_second = 0;
      release_edge = 0;
      init_edges = 0;
      access_open = 0;
      access_addr = 0;
      access_events = 0;
      access_reset = 0;
      reset_state();
      clear_store();
    endfunction

    function void clear_store();
      for (int i = 0; i < 16384; i++) store[i] = {CLEARED_HI, CLEARED_LO};
    endfunction

    function void reset_state();
      init_done = 0;
      ev_ready_q = 0;
      rf_ready_q = 0;
      buffer.delete();
      pd = '0;
      cmp = '0;
      hold_run = 0;
      rq = '0;
      ad = '0;
      rd = '0;
      ex_valid = 0;
      ex = '0;
      queue.delete();
      head_valid = 0;
      head = '0;
      stale = 0;
      last_epoch = 0;
      control = 4'h3;
      error_status = 0;
      error_status_unknown = 0;
      for (int i = 0; i < 16; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      fired_ev = 0;
      fired_inv = 0;
      fired_rf = 0;
      fired_beat = 0;
      taken = '0;
      held = 0;
      ready_drop = 0;
      squashed = 0;
      parity_error_seen = 0;
    endfunction

    function l2_out_t outputs();
      l2_out_t out;
      out = '0;
      out.ev_ready = ev_ready_q;
      out.inv_ready = ev_ready_q;
      out.rf_ready = rf_ready_q;
      out.pf_valid = head_valid;
      out.pf_entry = head.entry;
      out.pf_overflow = head.overflow;
      out.pf_epoch = head.epoch;
      out.pf_stale = head_valid && stale;
      return out;
    endfunction

    function bit reset_active();
      return !sync_second;
    endfunction

    function bit write_side_empty();
      return buffer.size() == 0 && !pd.valid && !cmp.valid;
    endfunction

    function bit read_side_empty();
      return !rq.valid && !ad.valid && !rd.valid && !ex_valid;
    endfunction

    function bit quiet();
      return write_side_empty() && read_side_empty();
    endfunction

    function bit idle();
      return quiet() && queue.size() == 0 && !head_valid;
    endfunction

    function int occupancy();
      return int'(rq.valid) + int'(ad.valid) + int'(rd.valid) + int'(ex_valid) + queue.size() + int'(head_valid);
    endfunction

    function bit [77:0] read_record(bit [9:0] set, bit [3:0] way);
      return store[{way, set}];
    endfunction

    // counters

    function bit is_counter(int addr);
      return addr >= REG_RECORDS_WRITTEN && addr <= REG_PARITY_ERRORS;
    endfunction

    function void count_event(int addr, int amount);
      if (amount == 0) return;
      count_low[addr] += 64'(amount);
      count_high[addr] += 64'(amount);
      if (access_open && access_addr == addr) access_events += 64'(amount);
    endfunction

    function bit [63:0] plain_value(int addr);
      case (addr)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return {60'b0, control};
        REG_ERROR_STATUS: return {46'b0, error_status};
        default: return is_counter(addr) ? count_low[addr] : 64'b0;
      endcase
    endfunction

    function void access_begin(int addr);
      access_open = 1;
      access_addr = addr;
      access_events = 0;
      access_reset = 0;
      segment_low.delete();
      segment_high.delete();
      if (is_counter(addr)) begin
        segment_low.push_back(count_low[addr]);
        segment_high.push_back(count_high[addr]);
      end else if (addr == REG_ERROR_STATUS && error_status_unknown) begin
        segment_low.push_back(64'h0);
        segment_high.push_back(64'h3ffff);
      end else begin
        segment_low.push_back(plain_value(addr));
        segment_high.push_back(plain_value(addr));
      end
    endfunction

    // called after every edge while an access is open
    function void access_track();
      int last;
      bit [63:0] value;
      if (!access_open) return;
      last = segment_low.size() - 1;
      if (is_counter(access_addr)) begin
        segment_high[last] = count_high[access_addr];
      end else if (access_addr == REG_ERROR_STATUS && error_status_unknown) begin
        if (segment_high[last] != 64'h3ffff || segment_low[last] != 64'h0) begin
          segment_low.push_back(64'h0);
          segment_high.push_back(64'h3ffff);
        end
      end else begin
        value = plain_value(access_addr);
        if (value != segment_low[last]) begin
          segment_low.push_back(value);
          segment_high.push_back(value);
        end
      end
    endfunction

    function bit access_read_end(bit [63:0] value, output string expected);
      bit ok;
      ok = 0;
      expected = "";
      for (int i = 0; i < segment_low.size(); i++) begin
        if (value - segment_low[i] <= segment_high[i] - segment_low[i]) ok = 1;
        if (segment_low[i] == segment_high[i]) expected = {expected, $sformatf(" %h", segment_low[i])};
        else expected = {expected, $sformatf(" [%h..%h]", segment_low[i], segment_high[i])};
      end
      // narrow an uncertain counter to what was read
      if (ok && is_counter(access_addr) && !access_reset) begin
        bit [63:0] base;
        base = segment_low[0];
        if (value - base > count_low[access_addr] - base) count_low[access_addr] = value;
        if (value + access_events - base < count_high[access_addr] - base) count_high[access_addr] = value + access_events;
      end
      if (ok && access_addr == REG_ERROR_STATUS && !access_reset && segment_low.size() == 1)
        error_status_unknown = 0;
      access_open = 0;
      return ok;
    endfunction

    // the write lands at an unknown edge inside the window
    function void access_write_end(bit [63:0] value);
      if (access_reset) begin
        if (is_counter(access_addr)) begin
          count_low[access_addr] = 0;
          count_high[access_addr] = 64'hffff_ffff_ffff_ffff;
        end else if (access_addr == REG_ERROR_STATUS) begin
          error_status_unknown = 1;
        end
      end else if (is_counter(access_addr)) begin
        count_low[access_addr] = value;
        count_high[access_addr] = value + access_events;
      end else if (access_addr == REG_CONTROL) begin
        control = value[3:0];
      end else if (access_addr == REG_ERROR_STATUS) begin
        error_status = value[17:0];
        error_status_unknown = 0;
      end
      access_open = 0;
    endfunction

    function void set_unknown(int addr);
      if (is_counter(addr)) begin
        count_low[addr] = 0;
        count_high[addr] = 64'hffff_ffff_ffff_ffff;
      end else if (addr == REG_ERROR_STATUS) begin
        error_status_unknown = 1;
      end
    endfunction

    function void init_complete();
      init_done = 1;
      ev_ready_q = sync_second;
      rf_ready_q = sync_second;
    endfunction

    // one clk_l2 edge
    function void step(l2_in_t in);
      bit hold;
      bit clearing;
      bit take;
      int free_entries;
      read_slot_t next_rq;
      read_slot_t next_ad;
      read_slot_t next_rd;
      bit next_ex_valid;
      beat_t next_ex;
      bit [77:0] read_data;

      edge_count++;
      fired_ev = in.ev_valid && ev_ready_q;
      fired_inv = in.inv_valid && ev_ready_q;
      fired_rf = in.rf_valid && rf_ready_q;
      take = head_valid && in.pf_ready;
      fired_beat = take;
      taken = head;
      held = 0;
      ready_drop = 0;
      squashed = 0;
      in_reset = reset_active();
      parity_error_seen = 0;

      if (in_reset) begin
        reset_state();
        clear_store();
        if (access_open) begin
          access_reset = 1;
          if (is_counter(access_addr)) begin
            segment_low.push_back(0);
            segment_high.push_back(0);
          end else begin
            segment_low.push_back(plain_value(access_addr));
            segment_high.push_back(plain_value(access_addr));
          end
        end
        sync_second = sync_first;
        sync_first = in.rst_n;
        if (sync_second) release_edge = edge_count;
        return;
      end

      sync_second = sync_first;
      sync_first = in.rst_n;

      // the sweep writes from the first edge out of reset, and the readies rise at the 2,051st edge after rst_l2_n rises
      if (!init_done) begin
        if (edge_count - release_edge == SWEEP_WORDS + 1) init_complete();
        access_track();
        return;
      end
      init_edges++;

      // write issue, read of the macros at this edge
      hold = cmp.valid && rq.valid && cmp.way[3:1] == rq.way[3:1];
      held = hold;
      read_data = store[{rq.way, rq.set}];
      if (cmp.valid && !hold) begin
        store[{cmp.way, cmp.set}] = cmp.record;
        // an eviction with record_enable 0 writes the cleared record, which counts as an overflow
        if (!cmp.invalidate) begin
          count_event(REG_RECORDS_WRITTEN, 1);
          if (cmp.disabled || cmp.overflow) count_event(REG_OVERFLOWS, 1);
        end
      end

      if (hold) begin
        hold_run++;
        count_event(REG_BANK_CONFLICTS, 1);
        ready_drop = hold_run == 3;
      end else begin
        hold_run = 0;
        cmp.valid = pd.valid;
        cmp.invalidate = pd.invalidate;
        cmp.set = pd.set;
        cmp.way = pd.way;
        cmp.disabled = !pd.invalidate && !control[0];
        if (pd.invalidate || !control[0]) begin
          cmp.record = encode_record({1'b1, 75'b0}, control[2], control[3]);
          cmp.overflow = pd.data[75];
        end else begin
          cmp.record = encode_record(pd.data, control[2], control[3]);
          cmp.overflow = pd.data[75];
        end
        if (buffer.size() > 0) begin
          write_entry_t entry;
          entry = buffer.pop_front();
          pd.valid = 1;
          pd.invalidate = entry.invalidate;
          pd.set = entry.set;
          pd.way = entry.way;
          pd.data = entry.invalidate ? 76'b0 : predecode_line(entry.line);
        end else begin
          pd.valid = 0;
        end
      end

      // intake
      if (fired_ev) begin
        write_entry_t entry;
        entry.invalidate = 0;
        entry.set = in.ev_set;
        entry.way = in.ev_way;
        entry.line = in.ev_line;
        buffer.push_back(entry);
      end
      if (fired_inv) begin
        write_entry_t entry;
        entry.invalidate = 1;
        entry.set = in.inv_set;
        entry.way = in.inv_way;
        entry.line = '0;
        buffer.push_back(entry);
        count_event(REG_INVALIDATES, 1);
      end
      free_entries = EVICTION_DEPTH - buffer.size();
      // no transfer at the edge at which a reset acts
      ev_ready_q = free_entries >= 2 && sync_second;

      // read side
      clearing = rq.valid && rq.epoch_changed;

      next_ex_valid = 0;
      next_ex = '0;
      if (rd.valid) begin
        bit parity_error;
        bit low_error;
        bit high_error;
        bit [75:0] data;
        low_error = ^rd.record[38:0];
        high_error = ^rd.record[77:39];
        // a read squashed at this edge never enters ex, so its parity is not checked
        parity_error = !rd.hazard && control[1] && (low_error || high_error);
        if (parity_error && !clearing) begin
          count_event(REG_PARITY_ERRORS, 1);
          parity_error_seen = 1;
          error_status[0] |= low_error;
          error_status[1] |= high_error;
          error_status[2] = low_error;
          error_status[3] = high_error;
          error_status[7:4] = rd.way;
          error_status[17:8] = rd.set;
        end
        if (rd.hazard || parity_error) data = {1'b1, 75'b0};
        else data = {rd.record[76:39], rd.record[37:0]};
        next_ex_valid = !clearing;
        for (int k = 0; k < 3; k++) next_ex.entry[95*k +: 95] = expand_entry(data[25*k +: 25], rd.line_addr);
        next_ex.overflow = data[75];
        next_ex.epoch = rd.epoch;
        next_ex.cleared = rd.hazard || parity_error;
        next_ex.queued = 0;
        next_ex.tag = rd.tag;
        next_ex.edge_accepted = rd.edge_accepted;
      end

      if (clearing) begin
        squashed = int'(ad.valid) + int'(rd.valid) + int'(ex_valid) + queue.size();
        count_event(REG_BEATS_SQUASHED, squashed);
        queue.delete();
        if (take) head_valid = 0;
        stale = head_valid;
      end else begin
        bit head_free;
        head_free = !head_valid || take;
        if (head_free) begin
          stale = 0;
          if (queue.size() > 0) begin
            head = queue.pop_front();
            head_valid = 1;
            if (ex_valid) begin
              ex.queued = 1;
              queue.push_back(ex);
            end
          end else begin
            head_valid = ex_valid;
            if (ex_valid) head = ex;
          end
        end else if (ex_valid) begin
          ex.queued = 1;
          queue.push_back(ex);
        end
      end
      if (take) count_event(REG_BEATS, 1);

      next_rd = ad;
      if (clearing) next_rd.valid = 0;
      next_ad = rq;
      next_ad.record = read_data;

      next_rq = '0;
      if (fired_rf) begin
        next_rq.valid = 1;
        next_rq.set = in.rf_set;
        next_rq.way = in.rf_way;
        next_rq.line_addr = in.rf_line_addr;
        next_rq.epoch = in.rf_epoch;
        next_rq.epoch_changed = in.rf_epoch != last_epoch;
        next_rq.tag = in.rf_tag;
        next_rq.edge_accepted = edge_count;
        last_epoch = in.rf_epoch;
        count_event(REG_REFILLS, 1);
      end

      // hazard against every write pending after this edge
      if (next_rq.valid) begin
        bit hit;
        hit = (pd.valid && pd.set == next_rq.set && pd.way == next_rq.way)
           || (cmp.valid && cmp.set == next_rq.set && cmp.way == next_rq.way);
        foreach (buffer[i]) if (buffer[i].set == next_rq.set && buffer[i].way == next_rq.way) hit = 1;
        next_rq.hazard = hit;
      end

      rq = next_rq;
      ad = next_ad;
      rd = next_rd;
      ex_valid = next_ex_valid;
      ex = next_ex;

      rf_ready_q = (PREFILL_BEATS - occupancy()) >= 1 && !ready_drop && sync_second;

      access_track();
    endfunction
  endclass

endpackage
