package sched_model_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int GROUPS = 128;
  localparam int BLOCKS = 256;
  localparam int LANES = 4;
  localparam int ROOTS = 32;
  localparam int LOG_ENTRIES = 256;
  localparam int MASK_WORDS = BLOCKS / 32;

  // PICK PIPELINE
  // An activation enters the destination's pending update this many cycles
  // after its parent's pick, so the child can be picked one cycle later.
  localparam int LOCAL_SET_DELAY = 2;
  localparam int REMOTE_SET_DELAY = 5;

  // A pick keeps its slice busy until its reads return, and a remote child
  // keeps the path busy until the destination has decoded it, even when the
  // activation is then dropped. The close follows the later of the two.
  localparam int LOCAL_SETTLE = 2;
  localparam int REMOTE_SETTLE = 5;

  localparam int QUIET_CYCLES = 4;
  localparam int EMPTY_EDGE_CYCLES = 7;

  typedef struct packed {
    bit [39:0] stamp;
    bit [4:0]  root;
    bit        rising;
  } root_edge_t;

  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_EITHER
  } response_e;

  typedef enum int {
    REG_NONE,
    REG_CTRL,
    REG_STATUS,
    REG_CLEAR,
    REG_TIME_LO,
    REG_TIME_HI,
    REG_EDGE_COUNT,
    REG_TRACE_COUNT,
    REG_PICKS,
    REG_PENDING_CYCLES,
    REG_NEXT_LO,
    REG_NEXT_HI,
    REG_ROOT,
    REG_PERIOD_LOW,
    REG_PERIOD_HIGH,
    REG_TRACE_LO,
    REG_TRACE_HI,
    REG_GROUP,
    REG_CHILD,
    REG_MASK,
    REG_MAP
  } register_e;

  typedef struct {
    register_e kind;
    int        slice;
    int        index;
    int        word;
  } register_t;

  // ADDRESSES
  function automatic bit [31:0] group_address(int slice, int group);
    return 32'h1_0000 + 32'h4000 * slice + 4 * group;
  endfunction

  function automatic bit [31:0] child_address(int slice, int group, int word);
    return 32'h1_0800 + 32'h4000 * slice + 8 * group + 4 * word;
  endfunction

  function automatic bit [31:0] mask_address(int slice, int group, int word);
    return 32'h1_1000 + 32'h4000 * slice + 32 * group + 4 * word;
  endfunction

  function automatic bit [31:0] map_address(int slice, int block);
    return 32'h1_2000 + 32'h4000 * slice + 4 * block;
  endfunction

  function automatic bit [31:0] next_lo_address(int root);
    return 32'h100 + 16 * root;
  endfunction

  function automatic bit [31:0] root_address(int root);
    return 32'h108 + 16 * root;
  endfunction

  function automatic bit [31:0] period_address(int root, bit high);
    return 32'h400 + 8 * root + (high ? 4 : 0);
  endfunction

  function automatic bit [31:0] trace_address(int entry, bit high);
    return 32'h800 + 8 * entry + (high ? 4 : 0);
  endfunction

  function automatic bit [15:0] child_record(int slice, int group);
    return 16'h8000 | (16'(slice) << 7) | 16'(group);
  endfunction

  function automatic string edge_text(root_edge_t value);
    return $sformatf("root %0d %s at %010h", value.root, value.rising ? "rising" : "falling", value.stamp);
  endfunction

  // ONE SLICE LIST
  class sched_list;
    int        edge_number;
    bit        unknown;         // a picked group's mask was never written
    bit [27:0] lane[LANES][$];

    function int descriptors();
      int total = 0;
      for (int i = 0; i < LANES; i++) begin
        total += lane[i].size();
      end
      return total;
    endfunction
  endclass

  // ONE TRACE RECORD
  class sched_record;
    int         number;
    root_edge_t go;
    int         picks;
    int         max_slice_picks;
    int         settle;           // -1 for an edge with no pick
    bit         exact;            // no earlier list could hold the close back

    function bit [63:0] fields();
      return {go.stamp, go.root, go.rising, 10'(picks), 8'd0};
    endfunction
  endclass

  // ONE EDGE
  class sched_edge;
    root_edge_t      go;
    bit [GROUPS-1:0] vector[SLICES];
    bit [GROUPS-1:0] picked[SLICES];
    int              picks[SLICES];
    bit [BLOCKS-1:0] blocks[SLICES];
    sched_list       list[SLICES];
    sched_record     record;
    int              last_pick[SLICES];
  endclass

  class sched_model;

    // SEQUENCER
    bit        run;
    bit        mismatch;
    bit [39:0] current_time;
    bit        enable[ROOTS];
    bit        phase[ROOTS];
    bit [39:0] next_time[ROOTS];
    bit [22:0] period_low[ROOTS];
    bit [22:0] period_high[ROOTS];
    bit        period_known[ROOTS][2];
    bit [7:0]  time_capture;
    bit        time_capture_known;

    // COUNTERS
    bit [31:0] edge_count;
    bit [31:0] trace_count;
    bit [31:0] picks[SLICES];
    bit [31:0] pending_cycles[SLICES];

    // TRACE LOG
    sched_record log[LOG_ENTRIES];
    int          trace_capture_entry;
    bit [31:0]   trace_capture_high;
    bit          trace_capture_known;
    int          close_offset;

    // SLICE TABLES
    bit [4:0]  group_root[SLICES][GROUPS];
    bit        group_rise[SLICES][GROUPS];
    bit        group_fall[SLICES][GROUPS];
    bit [31:0] child_word[SLICES][GROUPS][2];
    bit        child_known[SLICES][GROUPS][2];
    bit [31:0] mask_word[SLICES][GROUPS][MASK_WORDS];
    bit        mask_known[SLICES][GROUPS][MASK_WORDS];
    bit [27:0] map[SLICES][BLOCKS];
    bit        map_known[SLICES][BLOCKS];

    // VECTORS TAKEN AND LISTS NOT YET ISSUED
    bit [GROUPS-1:0] vectors[SLICES][$];
    sched_list       lists[SLICES][$];

    string     fault;
    bit        masks_optional;  // a group picked with an unknown mask leaves its list unknown

    function new();
      for (int r = 0; r < ROOTS; r++) begin
        period_known[r][0] = 0;
        period_known[r][1] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < GROUPS; g++) begin
          child_known[s][g][0] = 0;
          child_known[s][g][1] = 0;
          for (int w = 0; w < MASK_WORDS; w++) begin
            mask_known[s][g][w] = 0;
          end
        end
        for (int b = 0; b < BLOCKS; b++) begin
          map_known[s][b] = 0;
        end
      end
      close_offset = -1;
      core_reset();
    endfunction

    // CORE RESET
    // Tables in SRAM keep their words, everything in flops is cleared. The
    // last record may still have been open, so its entry is not known.
    function void core_reset();
      run = 0;
      mismatch = 0;
      current_time = 0;
      time_capture = 0;
      time_capture_known = 0;
      for (int r = 0; r < ROOTS; r++) begin
        enable[r] = 0;
        phase[r] = 0;
        next_time[r] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        picks[s] = 0;
        pending_cycles[s] = 0;
        for (int g = 0; g < GROUPS; g++) begin
          group_root[s][g] = 0;
          group_rise[s][g] = 0;
          group_fall[s][g] = 0;
        end
        vectors[s].delete();
        lists[s].delete();
      end
      if (trace_count != 0) begin
        log[(trace_count - 1) % LOG_ENTRIES] = null;
      end
      edge_count = 0;
      trace_count = 0;
      trace_capture_entry = -1;
      trace_capture_known = 0;
    endfunction

    // REGISTER DECODE
    function register_t decode(bit [31:0] address);
      register_t target;
      bit [13:0] offset;
      target.kind = REG_NONE;
      target.slice = 0;
      target.index = 0;
      target.word = 0;
      if (address[31:17] != 0) begin
        return target;
      end
      if (address[16]) begin
        target.slice = address[15:14];
        offset = address[13:0];
        if (offset < 14'h0200) begin
          target.kind = REG_GROUP;
          target.index = offset[8:2];
        end else if (offset >= 14'h0800 && offset < 14'h0C00) begin
          target.kind = REG_CHILD;
          target.index = offset[9:3];
          target.word = offset[2];
        end else if (offset >= 14'h1000 && offset < 14'h2000) begin
          target.kind = REG_MASK;
          target.index = offset[11:5];
          target.word = offset[4:2];
        end else if (offset >= 14'h2000 && offset < 14'h2400) begin
          target.kind = REG_MAP;
          target.index = offset[9:2];
        end
        return target;
      end
      if (address[15:12] != 0) begin
        return target;
      end
      case (address[11:0]) inside
        [12'h000:12'h003]: target.kind = REG_CTRL;
        [12'h004:12'h007]: target.kind = REG_STATUS;
        [12'h008:12'h00B]: target.kind = REG_CLEAR;
        [12'h010:12'h013]: target.kind = REG_TIME_LO;
        [12'h014:12'h017]: target.kind = REG_TIME_HI;
        [12'h018:12'h01B]: target.kind = REG_EDGE_COUNT;
        [12'h01C:12'h01F]: target.kind = REG_TRACE_COUNT;
        [12'h020:12'h03F]: begin
          target.kind = address[2] ? REG_PENDING_CYCLES : REG_PICKS;
          target.slice = address[4:3];
        end
        [12'h100:12'h2FF]: begin
          target.index = (address[11:0] - 12'h100) >> 4;
          case (address[3:2])
            2'd0: target.kind = REG_NEXT_LO;
            2'd1: target.kind = REG_NEXT_HI;
            2'd2: target.kind = REG_ROOT;
            default: target.kind = REG_NONE;
          endcase
        end
        [12'h400:12'h4FF]: begin
          target.index = address[7:3];
          target.kind = address[2] ? REG_PERIOD_HIGH : REG_PERIOD_LOW;
        end
        [12'h800:12'hFFF]: begin
          target.index = address[10:3];
          target.kind = address[2] ? REG_TRACE_HI : REG_TRACE_LO;
        end
        default: target.kind = REG_NONE;
      endcase
      return target;
    endfunction

    function bit is_table(register_t target, bit write);
      case (target.kind)
        REG_TIME_LO, REG_TIME_HI: return write;
        REG_NEXT_LO, REG_NEXT_HI, REG_ROOT, REG_PERIOD_LOW, REG_PERIOD_HIGH,
        REG_GROUP, REG_CHILD, REG_MASK, REG_MAP: return 1;
        default: return 0;
      endcase
    endfunction

    function bit is_read_only(register_t target);
      case (target.kind)
        REG_STATUS, REG_EDGE_COUNT, REG_TRACE_COUNT, REG_PICKS, REG_PENDING_CYCLES,
        REG_TRACE_LO, REG_TRACE_HI: return 1;
        default: return 0;
      endcase
    endfunction

    // The answer that an access must get. The caller gives the activity it
    // can vouch for: 0 idle, 1 active, -1 either.
    function response_e expected_response(bit [31:0] address, bit [2:0] size, bit write, int active);
      register_t target;
      if (size != 3'd2 || address[1:0] != 2'b00) begin
        return RESPONSE_ERROR;
      end
      target = decode(address);
      if (target.kind == REG_NONE) begin
        return RESPONSE_ERROR;
      end
      if (write && is_read_only(target)) begin
        return RESPONSE_OKAY;
      end
      if (is_table(target, write)) begin
        if (active == 1) begin
          return RESPONSE_ERROR;
        end
        if (active < 0) begin
          return RESPONSE_EITHER;
        end
      end
      return RESPONSE_OKAY;
    endfunction

    // REGISTER WRITE
    // Called only for a write that ended with OKAY.
    function void write(bit [31:0] address, bit [31:0] data);
      register_t target = decode(address);
      int s = target.slice;
      int i = target.index;
      case (target.kind)
        REG_CTRL:        run = data[0];
        REG_CLEAR:       if (data[0]) mismatch = 0;
        REG_TIME_LO:     current_time[31:0] = data;
        REG_TIME_HI:     current_time[39:32] = data[7:0];
        REG_NEXT_LO:     next_time[i][31:0] = data;
        REG_NEXT_HI:     next_time[i][39:32] = data[7:0];
        REG_ROOT: begin
          enable[i] = data[0];
          phase[i] = data[1];
        end
        REG_PERIOD_LOW: begin
          period_low[i] = data[22:0];
          period_known[i][0] = 1;
        end
        REG_PERIOD_HIGH: begin
          period_high[i] = data[22:0];
          period_known[i][1] = 1;
        end
        REG_GROUP: begin
          group_root[s][i] = data[4:0];
          group_rise[s][i] = data[8];
          group_fall[s][i] = data[9];
        end
        REG_CHILD: begin
          child_word[s][i][target.word] = data;
          child_known[s][i][target.word] = 1;
        end
        REG_MASK: begin
          mask_word[s][i][target.word] = data;
          mask_known[s][i][target.word] = 1;
        end
        REG_MAP: begin
          map[s][i] = data[27:0];
          map_known[s][i] = 1;
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] writable_bits(register_t target);
      case (target.kind)
        REG_CTRL, REG_CLEAR: return 32'h1;
        REG_ROOT: return 32'h3;
        REG_TIME_LO, REG_NEXT_LO, REG_CHILD, REG_MASK: return 32'hFFFF_FFFF;
        REG_TIME_HI, REG_NEXT_HI: return 32'hFF;
        REG_PERIOD_LOW, REG_PERIOD_HIGH: return 32'h7F_FFFF;
        REG_GROUP: return 32'h31F;
        REG_MAP: return 32'h0FFF_FFFF;
        default: return 0;
      endcase
    endfunction

    // The stored value of a table word, without the side effects of a read.
    function bit [31:0] peek(bit [31:0] address, output bit [31:0] known);
      register_t target = decode(address);
      bit [31:0] value;
      known = 0;
      if (!is_table(target, 1)) begin
        return 0;
      end
      if (target.kind == REG_TIME_LO || target.kind == REG_TIME_HI) begin
        return 0;
      end
      value = read(address, known);
      return value;
    endfunction

    // REGISTER READ
    // Gives the value that a read ending with OKAY must return, with the
    // bits that the model can vouch for. Trace cycle counts and STATUS are
    // judged by the caller. Capture registers move as the read would move them.
    function bit [31:0] read(bit [31:0] address, output bit [31:0] known);
      register_t target = decode(address);
      int s = target.slice;
      int i = target.index;
      bit [31:0] value = 0;
      known = 32'hFFFF_FFFF;
      case (target.kind)
        REG_CTRL:           value = {31'd0, run};
        REG_STATUS: begin
          value = {30'd0, mismatch, 1'b0};
          known = 0;
        end
        REG_CLEAR:          value = 0;
        REG_TIME_LO: begin
          value = current_time[31:0];
          time_capture = current_time[39:32];
          time_capture_known = 1;
        end
        REG_TIME_HI: begin
          value = {24'd0, time_capture};
          if (!time_capture_known) known = 32'hFFFF_FF00;
        end
        REG_EDGE_COUNT:     value = edge_count;
        REG_TRACE_COUNT:    value = trace_count;
        REG_PICKS:          value = picks[s];
        REG_PENDING_CYCLES: value = pending_cycles[s];
        REG_NEXT_LO:        value = next_time[i][31:0];
        REG_NEXT_HI:        value = {24'd0, next_time[i][39:32]};
        REG_ROOT:           value = {30'd0, phase[i], enable[i]};
        REG_PERIOD_LOW: begin
          value = {9'd0, period_low[i]};
          if (!period_known[i][0]) known = 32'hFF80_0000;
        end
        REG_PERIOD_HIGH: begin
          value = {9'd0, period_high[i]};
          if (!period_known[i][1]) known = 32'hFF80_0000;
        end
        REG_TRACE_LO: begin
          trace_capture_entry = i;
          if (log[i] == null) begin
            known = 0;
            trace_capture_known = 0;
          end else begin
            value = log[i].fields()[31:0];
            known = 32'hFFFF_FF00;
            trace_capture_high = log[i].fields()[63:32];
            trace_capture_known = 1;
          end
        end
        REG_TRACE_HI: begin
          if (trace_capture_entry == i) begin
            value = trace_capture_high;
            if (!trace_capture_known) known = 0;
          end else if (log[i] == null) begin
            known = 0;
          end else begin
            value = log[i].fields()[63:32];
          end
        end
        REG_GROUP:          value = {22'd0, group_fall[s][i], group_rise[s][i], 3'd0, group_root[s][i]};
        REG_CHILD: begin
          value = child_word[s][i][target.word];
          if (!child_known[s][i][target.word]) known = 0;
        end
        REG_MASK: begin
          value = mask_word[s][i][target.word];
          if (!mask_known[s][i][target.word]) known = 0;
        end
        REG_MAP: begin
          value = {4'd0, map[s][i]};
          if (!map_known[s][i]) known = 32'hF000_0000;
        end
        default: value = 0;
      endcase
      return value;
    endfunction

    // PROPOSAL
    function bit any_enabled();
      for (int r = 0; r < ROOTS; r++) begin
        if (enable[r]) return 1;
      end
      return 0;
    endfunction

    function bit proposal(output root_edge_t offer);
      bit [23:0] best_key = 0;
      int best = -1;
      offer = 0;
      for (int r = 0; r < ROOTS; r++) begin
        bit [39:0] distance;
        distance = next_time[r] - current_time;
        if (enable[r] && (best < 0 || distance[23:0] < best_key)) begin
          best = r;
          best_key = distance[23:0];
        end
      end
      if (best < 0) begin
        return 0;
      end
      offer.stamp = next_time[best];
      offer.root = best[4:0];
      offer.rising = !phase[best];
      return 1;
    endfunction

    // GO
    function void execute_go(root_edge_t go);
      root_edge_t offer;
      int r = go.root;
      if (!proposal(offer) || offer != go) begin
        mismatch = 1;
      end
      if (!period_known[r][go.rising]) begin
        fault = $sformatf("go for root %0d uses a period that was never written", r);
      end
      current_time = go.stamp;
      phase[r] = go.rising;
      next_time[r] = go.stamp + (go.rising ? period_high[r] : period_low[r]);
    endfunction

    function bit group_mask(int slice, int group, output bit [BLOCKS-1:0] blocks);
      blocks = 0;
      for (int w = 0; w < MASK_WORDS; w++) begin
        if (!mask_known[slice][group][w]) begin
          if (masks_optional) return 0;
          fault = $sformatf("slice %0d group %0d is picked with mask word %0d never written", slice, group, w);
        end
        blocks[32 * w +: 32] = mask_word[slice][group][w];
      end
      return 1;
    endfunction

    // EDGE
    // Executes the go and plays the edge cycle by cycle from the first cycle
    // in which the start's pending groups can be picked.
    function sched_edge start_edge(root_edge_t go);
      sched_edge result = new();
      bit [GROUPS-1:0] pending[SLICES];
      bit [GROUPS-1:0] done[SLICES];
      bit [GROUPS-1:0] arriving[8][SLICES];
      bit unknown[SLICES] = '{default: 0};
      bit exact = 1;
      int total = 0;
      int largest = 0;
      int settle = -1;

      fault = "";
      for (int s = 0; s < SLICES; s++) begin
        if (vectors[s].size() == 0) begin
          fault = $sformatf("edge started in slice %0d with no enable vector taken", s);
          return null;
        end
        if (lists[s].size() != 0) begin
          exact = 0;
        end
      end

      execute_go(go);
      result.go = go;

      // MATCH
      for (int s = 0; s < SLICES; s++) begin
        result.vector[s] = vectors[s].pop_front();
        result.picked[s] = 0;
        result.picks[s] = 0;
        result.blocks[s] = 0;
        result.last_pick[s] = -1;
        done[s] = 0;
        for (int g = 0; g < GROUPS; g++) begin
          pending[s][g] = result.vector[s][g] && group_root[s][g] == go.root &&
                          (go.rising ? group_rise[s][g] : group_fall[s][g]);
        end
        for (int slot = 0; slot < 8; slot++) begin
          arriving[slot][s] = 0;
        end
      end

      // PICKS
      for (int cycle = 0; ; cycle++) begin
        bit more = 0;
        int slot = cycle % 8;
        int chosen[SLICES];
        for (int s = 0; s < SLICES; s++) begin
          if (pending[s] != 0) more = 1;
          for (int t = 0; t < 8; t++) begin
            if (arriving[t][s] != 0) more = 1;
          end
        end
        if (!more) break;

        for (int s = 0; s < SLICES; s++) begin
          chosen[s] = -1;
          for (int g = 0; g < GROUPS; g++) begin
            if (pending[s][g]) begin
              chosen[s] = g;
              break;
            end
          end
        end

        for (int s = 0; s < SLICES; s++) begin
          bit [GROUPS-1:0] taken = 0;
          if (chosen[s] >= 0) taken[chosen[s]] = 1;
          pending[s] = (pending[s] | (arriving[slot][s] & result.vector[s] & ~done[s])) & ~taken;
          done[s] = done[s] | taken;
          arriving[slot][s] = 0;
        end

        for (int s = 0; s < SLICES; s++) begin
          int g = chosen[s];
          bit [BLOCKS-1:0] blocks;
          int reach;
          if (g < 0) continue;
          result.picked[s][g] = 1;
          result.picks[s]++;
          result.last_pick[s] = cycle;
          if (!group_mask(s, g, blocks)) unknown[s] = 1;
          result.blocks[s] |= blocks;
          reach = cycle + LOCAL_SETTLE;
          for (int j = 0; j < 4; j++) begin
            bit [15:0] child;
            int destination;
            if (!child_known[s][g][j / 2]) begin
              fault = $sformatf("slice %0d group %0d is picked with child word %0d never written", s, g, j / 2);
            end
            child = child_word[s][g][j / 2][16 * (j % 2) +: 16];
            if (!child[15]) continue;
            destination = child[8:7];
            if (destination == s) begin
              arriving[(cycle + LOCAL_SET_DELAY) % 8][destination][child[6:0]] = 1;
            end else begin
              arriving[(cycle + REMOTE_SET_DELAY) % 8][destination][child[6:0]] = 1;
              if (cycle + REMOTE_SETTLE > reach) reach = cycle + REMOTE_SETTLE;
            end
          end
          if (reach > settle) settle = reach;
        end
      end

      // LISTS
      for (int s = 0; s < SLICES; s++) begin
        sched_list list = new();
        list.edge_number = edge_count;
        list.unknown = unknown[s];
        for (int b = 0; b < BLOCKS; b++) begin
          if (result.blocks[s][b] && !list.unknown) begin
            if (!map_known[s][b]) begin
              fault = $sformatf("slice %0d block %0d is listed with its map entry never written", s, b);
            end
            list.lane[b % LANES].push_back(map[s][b]);
          end
        end
        result.list[s] = list;
        lists[s].push_back(list);
        total += result.picks[s];
        if (result.picks[s] > largest) largest = result.picks[s];
        picks[s] += result.picks[s];
        pending_cycles[s] += result.picks[s];
      end

      // RECORD
      result.record = new();
      result.record.number = trace_count;
      result.record.go = go;
      result.record.picks = total;
      result.record.max_slice_picks = largest;
      result.record.settle = settle;
      result.record.exact = exact;
      log[trace_count % LOG_ENTRIES] = result.record;
      trace_count++;
      edge_count++;
      return result;
    endfunction

    // CLOSE TIMING
    // An empty edge counts a fixed number of cycles. For other edges the
    // offset from the settle time to the close belongs to the design, so the
    // first record whose close nothing held back fixes it for the run. Every
    // later such record must then match exactly.
    function bit check_cycles(sched_record record, int observed, output string reason);
      int floor = record.max_slice_picks + QUIET_CYCLES;
      int expected;
      reason = "";
      if (observed < floor && observed < 255) begin
        reason = $sformatf("cycle count %0d below %0d picks plus %0d", observed, record.max_slice_picks, QUIET_CYCLES);
        return 0;
      end
      if (record.settle < 0) begin
        expected = EMPTY_EDGE_CYCLES;
      end else begin
        if (close_offset < 0 && record.exact && observed < 255) begin
          close_offset = observed - record.settle;
          $display("NOTE edges close %0d cycles after the first pick cycle plus the settle time", close_offset);
          return 1;
        end
        expected = close_offset < 0 ? -1 : record.settle + close_offset;
      end
      if (expected < 0) begin
        return 1;
      end
      if (expected > 255) expected = 255;
      if (record.exact && observed != expected) begin
        reason = $sformatf("cycle count %0d, expected %0d", observed, expected);
        return 0;
      end
      if (!record.exact && observed < expected) begin
        reason = $sformatf("cycle count %0d, below the undisturbed %0d", observed, expected);
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
