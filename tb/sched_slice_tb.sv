`timescale 1ns/1ps

module sched_slice_tb;

  import sched_model_pkg::*;

  // SETTINGS
  localparam int RUN_LIMIT = 300000;            // core cycles
  localparam int WAIT_LIMIT = 40000;
  localparam int CFG_TIMEOUT = 64;
  localparam int RESET_CYCLES = 16;
  localparam int IGNORE_CYCLES = 4;             // edge_ready is not acted on after a start or a close
  localparam int SETTLE_CYCLES = 5;
  localparam int DRAIN_SETTLE_CYCLES = 24;
  localparam int LANE_DEPTH = 8;
  localparam int CLOSE_GAP = 4;                 // cycles after a close pulse with no table request
  localparam int DRAIN_RISE = 3;                // draining rises this many cycles after a close pulse

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  typedef struct {
    bit        write;
    bit [11:0] word;
    bit [31:0] data;
  } cfg_request_t;

  typedef struct {
    bit [4:0] root;
    bit       rising;
  } edge_request_t;

  typedef struct {
    int       offset;                           // cycles after the start
    int       lane;
    bit [6:0] group;
  } injection_t;

  typedef struct {
    bit [3:0]  valid;
    bit [7:0]  slices;
    bit [27:0] groups;
  } activation_t;

  // RUN SETTINGS
  real   period_ns = 1.30;
  int    seed = 1;
  int    slice = 0;
  string test_name = "workload";

  // PORTS
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   slice_id = 2'd0;
  logic         issue_valid;
  logic [3:0]   issue_lane_valid;
  logic [111:0] issue_desc;
  logic         issue_last;
  logic         issue_ready = 1'b0;
  logic         enable_valid = 1'b0;
  logic [127:0] enable_vector = '0;
  logic         enable_ready;
  logic         edge_start = 1'b0;
  logic [4:0]   edge_root = '0;
  logic         edge_polarity = 1'b0;
  logic         edge_close = 1'b0;
  logic         edge_ready;
  logic         busy;
  logic         draining;
  logic         pick;
  logic         pending;
  logic [3:0]   act_out_valid;
  logic [7:0]   act_out_slice;
  logic [27:0]  act_out_group;
  logic [11:0]  act_in_valid = '0;
  logic [83:0]  act_in_group = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  sched_slice dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .slice_id         (slice_id),
    .issue_valid      (issue_valid),
    .issue_lane_valid (issue_lane_valid),
    .issue_desc       (issue_desc),
    .issue_last       (issue_last),
    .issue_ready      (issue_ready),
    .enable_valid     (enable_valid),
    .enable_vector    (enable_vector),
    .enable_ready     (enable_ready),
    .edge_start       (edge_start),
    .edge_root        (edge_root),
    .edge_polarity    (edge_polarity),
    .edge_close       (edge_close),
    .edge_ready       (edge_ready),
    .busy             (busy),
    .draining         (draining),
    .pick             (pick),
    .pending          (pending),
    .act_out_valid    (act_out_valid),
    .act_out_slice    (act_out_slice),
    .act_out_group    (act_out_group),
    .act_in_valid     (act_in_valid),
    .act_in_group     (act_in_group),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  sched_model  model;
  bit          failed = 0;
  int          cycle = 0;
  bit          rst_at [8] = '{default: 1'b0};   // rst_n as driven in each of the last cycles
  int          reset_remaining = RESET_CYCLES;
  int          resets_seen = 0;

  // slice state as the documents define it, in the present cycle
  bit           model_valid = 0;
  bit           in_reset = 0;
  bit           held = 0;
  bit [127:0]   held_vector = '0;
  bit           start_seen = 0;
  bit [4:0]     start_root = '0;
  bit           start_rising = 0;
  bit           close_seen = 0;
  bit           edge_seen_open = 0;
  bit [127:0]   pending_groups = '0;
  bit [127:0]   done_groups = '0;
  bit [127:0]   edge_enable = '0;
  bit [127:0]   arriving [8];
  activation_t  remote [8];
  bit           pick_stage = 0;                 // a pick made in the previous cycle
  bit           read_stage = 0;                 // a pick made two cycles ago
  bit           activation_held = 0;
  bit [255:0]   blocks = '0;

  // outputs expected in the present cycle
  bit           expect_enable_ready = 0;
  bit           expect_pick = 0;
  bit           expect_busy_base = 0;
  bit           expect_busy_open = 0;

  // edges driven by the bench
  edge_request_t edge_requests[$];
  injection_t    injections[$];
  int            random_injection_percent = 0;
  int            random_injection_window = 0;
  bit [6:0]      random_injection_groups[$];
  bit            edge_open = 0;
  int            edge_start_cycle = -100;
  int            edge_close_cycle = -100;
  int            quiet_cycles = 0;
  int            last_injection = 0;
  int            edges_started = 0;
  int            edges_closed = 0;
  int            total_picks = 0;
  int            last_event = 0;
  int            last_drain_event = 0;
  int            watched_close = -100;          // the last close pulse, forgotten at a reset
  bit            watched_empty = 0;             // its list is empty and no other list waits
  int            empty_drain = 0;
  int            empty_drain_shortest = 0;
  int            empty_drain_longest = 0;
  int            empty_lists_alone = 0;
  int            deep_lists = 0;                // lists with more blocks on a lane than its queue holds

  // activation outcomes, counted to show that a test reached them
  int           sets_taken = 0;
  int           sets_on_pending = 0;
  int           sets_on_done = 0;
  int           sets_on_pick = 0;
  int           sets_disabled = 0;
  int           sets_doubled = 0;
  int           ready_held_open = 0;            // settled cycles with a vector held during an open edge
  int           ready_held_spare = 0;           // settled cycles with a vector held behind a waiting list

  // vectors
  bit [127:0]   vector_queue[$];
  bit           vector_auto = 0;
  int           vector_density = 100;
  int           vector_delay_max = 0;
  int           vector_countdown = 0;

  // issue sink
  int           ready_mode = READY_HIGH;
  int           ready_percent = 100;
  bit           strict_rate = 0;
  sched_list    lists[$];
  int           lists_waiting = 0;               // closed lists whose last beat is not yet taken
  int           list_beats = 0;
  int           list_delivered = 0;
  bit           streaming [LANES] = '{default: 0};
  bit           last_valid = 0;
  bit           last_ready = 0;
  bit [3:0]     last_lanes = '0;
  bit [111:0]   last_desc = '0;
  bit           last_last = 0;
  int           descriptors_issued = 0;
  int           last_beat = 0;

  // configuration port
  cfg_request_t cfg_queue[$];
  bit           cfg_busy = 0;
  cfg_request_t cfg_current;
  int           cfg_issue_cycle = 0;
  bit [31:0]    cfg_expected = 0;
  bit [31:0]    cfg_known = 0;
  int           cfg_completed = 0;
  int           first_cycle_accesses = 0;       // requests in the first cycle that the slice takes after a reset
  bit           previous_draining = 0;
  bit           request_held = 0;               // a request was ready in the previous cycle and held back
  int           requests_after_gap = 0;         // taken in the first cycle after the close gap
  int           requests_after_drain = 0;       // taken in the first cycle after draining fell
  int           plain_write_longest = 0;        // GROUP and MAP
  int           staged_write_shortest = 0;      // CHILD and MASK, 0 until one is seen

  // FAILURE
  function automatic void fail(string what);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (core cycle %0d)", what, cycle);
    end
    $finish;
  endfunction

  // ADDRESSES
  function automatic bit [11:0] window_word(bit [31:0] address);
    return address[13:2];
  endfunction

  function automatic bit [31:0] full_address(bit [11:0] word);
    return group_address(slice, 0) + 4 * word;
  endfunction

  function automatic int first_group(bit [127:0] groups);
    for (int g = 0; g < GROUPS; g++) begin
      if (groups[g]) return g;
    end
    return -1;
  endfunction

  function automatic bit [127:0] matched_groups();
    bit [127:0] result = '0;
    for (int g = 0; g < GROUPS; g++) begin
      result[g] = held_vector[g] && model.group_root[slice][g] == start_root &&
                  (start_rising ? model.group_rise[slice][g] : model.group_fall[slice][g]);
    end
    return result;
  endfunction

  function automatic bit inputs_taken();
    return rst_at[cycle % 8] && rst_at[(cycle + 7) % 8];
  endfunction

  // RESET STATE
  task automatic enter_reset();
    if (cfg_busy) begin
      register_t target = model.decode(full_address(cfg_current.word));
      if (cfg_current.write && target.kind == REG_CHILD) model.child_known[slice][target.index][target.word] = 0;
      if (cfg_current.write && target.kind == REG_MASK) model.mask_known[slice][target.index][target.word] = 0;
      if (cfg_current.write && target.kind == REG_MAP) model.map_known[slice][target.index] = 0;
      cfg_busy = 0;
    end
    if (!in_reset) resets_seen++;
    model.core_reset();
    model_valid = 1;
    in_reset = 1;
    held = 0;
    held_vector = '0;
    start_seen = 0;
    close_seen = 0;
    edge_seen_open = 0;
    pending_groups = '0;
    done_groups = '0;
    edge_enable = '0;
    for (int i = 0; i < 8; i++) begin
      arriving[i] = '0;
      remote[i] = '{valid: '0, slices: '0, groups: '0};
    end
    pick_stage = 0;
    read_stage = 0;
    activation_held = 0;
    blocks = '0;
    expect_enable_ready = 0;
    expect_pick = 0;
    expect_busy_base = 0;
    expect_busy_open = 0;
    edge_open = 0;
    injections.delete();
    random_injection_percent = 0;
    quiet_cycles = 0;
    lists.delete();
    lists_waiting = 0;
    list_beats = 0;
    list_delivered = 0;
    for (int i = 0; i < LANES; i++) streaming[i] = 0;
    last_valid = 0;
    last_ready = 0;
    last_event = cycle;
    last_drain_event = cycle;
    watched_close = -100;
    watched_empty = 0;
  endtask

  // OUTPUT CHECKS
  task automatic check_reset_outputs();
    if (issue_valid !== 1'b0 || enable_ready !== 1'b0 || edge_ready !== 1'b0 || busy !== 1'b0 ||
        draining !== 1'b0 || pick !== 1'b0 || pending !== 1'b0 || act_out_valid !== 4'd0 || cfg_done !== 1'b0) begin
      fail($sformatf("outputs not cleared in reset: issue_valid %b enable_ready %b edge_ready %b busy %b draining %b pick %b pending %b act_out_valid %b cfg_done %b",
                     issue_valid, enable_ready, edge_ready, busy, draining, pick, pending, act_out_valid, cfg_done));
    end
  endtask

  task automatic check_activations();
    activation_t expected = remote[cycle % 8];
    if (act_out_valid !== expected.valid) begin
      fail($sformatf("act_out_valid %b, expected %b", act_out_valid, expected.valid));
    end
    for (int r = 0; r < 4; r++) begin
      if (expected.valid[r] && (act_out_slice[2 * r +: 2] !== expected.slices[2 * r +: 2] ||
                                act_out_group[7 * r +: 7] !== expected.groups[7 * r +: 7])) begin
        fail($sformatf("act_out lane %0d names slice %0d group %0d, expected slice %0d group %0d", r,
                       act_out_slice[2 * r +: 2], act_out_group[7 * r +: 7],
                       expected.slices[2 * r +: 2], expected.groups[7 * r +: 7]));
      end
    end
  endtask

  // edge_ready needs a held vector, a free spare buffer and no edge open in the slice
  task automatic check_edge_ready();
    bit settled = cycle - last_event > SETTLE_CYCLES;
    bit expected = held && !edge_open && lists_waiting <= 1;
    if (edge_ready === 1'b1 && !held) fail("edge_ready high with no vector held");
    if (edge_ready === 1'b1 && edge_open && cycle > edge_start_cycle + IGNORE_CYCLES) begin
      fail($sformatf("edge_ready high while the edge started in cycle %0d is open", edge_start_cycle));
    end
    if (settled && edge_ready !== expected) begin
      fail($sformatf("edge_ready %b, expected %b (vector held %0d, edge open %0d, closed lists waiting %0d)",
                     edge_ready, expected, held, edge_open, lists_waiting));
    end
    if (settled && held && edge_open) ready_held_open++;
    if (settled && held && !edge_open && lists_waiting > 1) ready_held_spare++;
  endtask

  task automatic check_draining();
    bit settled = cycle - last_drain_event > SETTLE_CYCLES;
    if (settled && lists_waiting == 0 && draining !== 1'b0) fail("draining high with every list issued");
    if (settled && lists_waiting > 1 && draining !== 1'b1) fail("draining low with a closed list waiting");
    if (lists.size() != 0 && cycle - last_drain_event > 3) begin
      bit fits = 1;
      for (int i = 0; i < LANES; i++) begin
        if (lists[0].lane[i].size() > LANE_DEPTH + 1 && draining !== 1'b1) begin
          fail($sformatf("draining low with %0d descriptors of lane %0d still to read", lists[0].lane[i].size(), i));
        end
        if (lists[0].lane[i].size() > LANE_DEPTH) fits = 0;
      end
      if (fits && lists_waiting == 1 && cycle - last_drain_event > DRAIN_SETTLE_CYCLES && cycle - last_beat > LANE_DEPTH &&
          draining !== 1'b0) begin
        fail("draining high with the last list held in the queue");
      end
    end
  endtask

  task automatic check_draining_rise();
    if (cycle > watched_close && cycle < watched_close + DRAIN_RISE && draining !== 1'b0) begin
      fail($sformatf("draining high %0d cycles after the close", cycle - watched_close));
    end
    if (cycle == watched_close + DRAIN_RISE && draining !== 1'b1) begin
      fail($sformatf("draining low %0d cycles after the close", DRAIN_RISE));
    end

    // an empty list alone keeps draining for a short while only
    if (watched_empty && cycle >= watched_close + DRAIN_RISE) begin
      if (draining === 1'b1) begin
        empty_drain++;
      end else begin
        if (empty_lists_alone == 0 || empty_drain < empty_drain_shortest) empty_drain_shortest = empty_drain;
        if (empty_drain > empty_drain_longest) empty_drain_longest = empty_drain;
        empty_lists_alone++;
        watched_empty = 0;
      end
    end
  endtask

  task automatic check_configuration();
    if (cfg_done !== 1'b1) begin
      if (cfg_busy && cycle - cfg_issue_cycle > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_done within %0d cycles of the request for word %03h", CFG_TIMEOUT, cfg_current.word));
      end
      return;
    end
    if (!cfg_busy) fail("cfg_done with no request outstanding");
    if (!cfg_current.write && ((cfg_rdata ^ cfg_expected) & cfg_known) != 0) begin
      fail($sformatf("word %03h reads %08h, expected %08h (known bits %08h)", cfg_current.word, cfg_rdata, cfg_expected, cfg_known));
    end
    if (cfg_current.write) begin
      register_t target = model.decode(full_address(cfg_current.word));
      int length = cycle - cfg_issue_cycle;
      if (target.kind == REG_CHILD || target.kind == REG_MASK) begin
        if (staged_write_shortest == 0 || length < staged_write_shortest) staged_write_shortest = length;
      end else if (length > plain_write_longest) begin
        plain_write_longest = length;
      end
    end
    cfg_busy = 0;
    cfg_completed++;
  endtask

  task automatic observe();
    if (!model_valid) return;
    if (in_reset) begin
      check_reset_outputs();
      return;
    end
    if (enable_ready !== expect_enable_ready) fail($sformatf("enable_ready %b, expected %b", enable_ready, expect_enable_ready));
    if (pick !== expect_pick) fail($sformatf("pick %b, expected %b", pick, expect_pick));
    if (pending !== expect_pick) fail($sformatf("pending %b, expected %b", pending, expect_pick));
    check_activations();
    if (draining !== 1'b0 && draining !== 1'b1) fail("draining unknown");
    if (busy !== (expect_busy_base | (expect_busy_open & draining))) begin
      fail($sformatf("busy %b, expected %b (draining %b)", busy, expect_busy_base | (expect_busy_open & draining), draining));
    end
    check_edge_ready();
    check_draining();
    check_draining_rise();
    check_configuration();
    if (issue_valid === 1'b1 && lists.size() == 0) fail("issue_valid high with no list closed");
  endtask

  // DRIVERS
  task automatic drive_reset();
    bit value = 1;
    if (reset_remaining > 0) begin
      value = 0;
      reset_remaining--;
    end
    rst_n = value;
    rst_at[cycle % 8] = value;
  endtask

  task automatic drive_vector();
    enable_valid = 0;
    if (vector_auto && vector_queue.size() == 0) begin
      bit [127:0] vector;
      for (int g = 0; g < GROUPS; g++) vector[g] = $urandom_range(99) < vector_density;
      vector_queue.push_back(vector);
      vector_countdown = vector_delay_max == 0 ? 0 : $urandom_range(vector_delay_max);
    end
    if (vector_countdown > 0) begin
      vector_countdown--;
    end else if (inputs_taken() && vector_queue.size() != 0) begin
      enable_valid = 1;
      enable_vector = vector_queue[0];
    end
  endtask

  task automatic drive_activations();
    // lanes that are not valid carry random groups, which must not be set
    act_in_valid = '0;
    for (int lane = 0; lane < 12; lane++) act_in_group[7 * lane +: 7] = 7'($urandom);
    if (!edge_open || !inputs_taken()) return;
    for (int n = injections.size() - 1; n >= 0; n--) begin
      if (edge_start_cycle + injections[n].offset == cycle) begin
        act_in_valid[injections[n].lane] = 1;
        act_in_group[7 * injections[n].lane +: 7] = injections[n].group;
        injections.delete(n);
      end
    end
    if (random_injection_percent > 0 && cycle > edge_start_cycle + 1 && cycle <= edge_start_cycle + random_injection_window) begin
      for (int lane = 0; lane < 12; lane++) begin
        if (!act_in_valid[lane] && $urandom_range(99) < random_injection_percent) begin
          act_in_valid[lane] = 1;
          act_in_group[7 * lane +: 7] = random_injection_groups.size() != 0 ?
              random_injection_groups[$urandom_range(random_injection_groups.size() - 1)] : 7'($urandom_range(GROUPS - 1));
        end
      end
    end
    if (act_in_valid != 0) last_injection = cycle;
  endtask

  task automatic close_list();
    sched_list list = new();
    list.edge_number = edges_closed;
    for (int b = 0; b < BLOCKS; b++) begin
      if (blocks[b]) begin
        if (!model.map_known[slice][b]) fail($sformatf("block %0d is listed with its map entry never written", b));
        list.lane[b % LANES].push_back(model.map[slice][b]);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (list.lane[i].size() > LANE_DEPTH) begin
        deep_lists++;
        break;
      end
    end
    lists.push_back(list);
    lists_waiting++;
    watched_close = cycle;
    watched_empty = list.descriptors() == 0 && lists_waiting == 1;
    empty_drain = 0;
    blocks = '0;
    edges_closed++;
  endtask

  task automatic drive_edges();
    edge_start = 0;
    edge_close = 0;
    if (!inputs_taken()) return;
    if (edge_open) begin
      quiet_cycles = busy === 1'b0 && last_injection != cycle ? quiet_cycles + 1 : 0;
      if (quiet_cycles >= QUIET_CYCLES && injections.size() == 0 &&
          !(random_injection_percent > 0 && cycle <= edge_start_cycle + random_injection_window)) begin
        // a quiet busy must mean that nothing of the edge is left
        if (pending_groups != 0 || pick_stage || read_stage || activation_held) begin
          fail("busy quiet for 4 cycles while groups of the edge were still pending or in flight");
        end
        for (int i = 0; i < 8; i++) begin
          if (arriving[i] != 0 || remote[i].valid != 0) fail("busy quiet for 4 cycles with activations still to arrive");
        end
        edge_close = 1;
        edge_open = 0;
        edge_close_cycle = cycle;
        last_event = cycle;
        last_drain_event = cycle;
        close_list();
      end
    end else if (edge_requests.size() != 0 && edge_ready === 1'b1 && !cfg_busy && cfg_queue.size() == 0 &&
                 cycle > edge_start_cycle + IGNORE_CYCLES && cycle > edge_close_cycle + IGNORE_CYCLES) begin
      edge_request_t request = edge_requests.pop_front();
      edge_start = 1;
      edge_root = request.root;
      edge_polarity = request.rising;
      edge_open = 1;
      edge_start_cycle = cycle;
      quiet_cycles = 0;
      edges_started++;
      last_event = cycle;
    end
  endtask

  task automatic drive_configuration();
    cfg_valid = 0;
    if (cfg_busy || cfg_queue.size() == 0 || !inputs_taken()) begin
      request_held = 0;
      return;
    end

    // The top's rule: no request while an edge is open, in the 4 cycles after a close pulse,
    // or in a cycle after one with draining high. A held request goes at the first cycle allowed.
    if (edge_open || cycle - edge_close_cycle <= CLOSE_GAP || previous_draining) begin
      request_held = 1;
      return;
    end
    if (request_held && cycle == edge_close_cycle + CLOSE_GAP + 1) requests_after_gap++;
    else if (request_held) requests_after_drain++;
    request_held = 0;

    cfg_current = cfg_queue.pop_front();
    cfg_valid = 1;
    cfg_write = cfg_current.write;
    cfg_addr = cfg_current.word;
    cfg_wdata = cfg_current.data;
    if (cfg_current.write) begin
      model.write(full_address(cfg_current.word), cfg_current.data);
    end else begin
      cfg_expected = model.read(full_address(cfg_current.word), cfg_known);
    end
    cfg_busy = 1;
    cfg_issue_cycle = cycle;
    if (!rst_at[(cycle + 6) % 8]) first_cycle_accesses++;
  endtask

  task automatic drive_issue_ready();
    case (ready_mode)
      READY_HIGH:   issue_ready = 1;
      READY_RANDOM: issue_ready = $urandom_range(99) < ready_percent;
      default:      issue_ready = 0;
    endcase
  endtask

  // ISSUE MONITOR
  task automatic take_beat();
    sched_list list;
    int carried = 0;
    if (lists.size() == 0) begin
      fail("beat taken with no list outstanding");
      return;
    end
    list = lists[0];
    for (int i = 0; i < LANES; i++) begin
      if (issue_lane_valid[i]) begin
        bit [27:0] expected;
        if (list.lane[i].size() == 0) begin
          fail($sformatf("lane %0d carries more descriptors than list %0d holds", i, list.edge_number));
          return;
        end
        expected = list.lane[i].pop_front();
        if (issue_desc[28 * i +: 28] !== expected) begin
          fail($sformatf("lane %0d descriptor %07h, expected %07h (list %0d)", i, issue_desc[28 * i +: 28], expected, list.edge_number));
        end
        streaming[i] = 1;
        carried++;
      end
    end
    list_beats++;
    last_beat = cycle;
    list_delivered += carried;
    descriptors_issued += carried;
    if (issue_last) begin
      if (list.descriptors() != 0) fail($sformatf("issue_last with %0d descriptors of list %0d still to come", list.descriptors(), list.edge_number));
      if (list_delivered == 0 && list_beats != 1) fail($sformatf("empty list %0d took %0d beats", list.edge_number, list_beats));
      if (list_delivered != 0 && carried == 0) fail($sformatf("last beat of list %0d carries no descriptor", list.edge_number));
      void'(lists.pop_front());
      lists_waiting--;
      list_beats = 0;
      list_delivered = 0;
      for (int i = 0; i < LANES; i++) streaming[i] = 0;
      last_event = cycle;
      last_drain_event = cycle;
    end else if (carried == 0) begin
      fail($sformatf("beat of list %0d without issue_last carries no descriptor", list.edge_number));
    end else if (list.descriptors() == 0) begin
      fail($sformatf("list %0d has no descriptor left but the beat is not last", list.edge_number));
    end
  endtask

  task automatic watch_issue();
    bit taken = issue_valid === 1'b1 && issue_ready;
    if (last_valid && !last_ready) begin
      if (issue_valid !== 1'b1) begin
        fail("issue_valid fell while issue_ready was low");
      end else begin
        bit same = issue_lane_valid == last_lanes && issue_last == last_last;
        for (int i = 0; i < LANES; i++) begin
          if (last_lanes[i] && issue_desc[28 * i +: 28] != last_desc[28 * i +: 28]) same = 0;
        end
        if (!same) fail("beat changed while issue_ready was low");
      end
    end
    if (!issue_ready) begin
      for (int i = 0; i < LANES; i++) streaming[i] = 0;
    end
    if (strict_rate && issue_ready && lists.size() != 0) begin
      for (int i = 0; i < LANES; i++) begin
        if (streaming[i] && lists[0].lane[i].size() != 0 && !(taken && issue_lane_valid[i])) begin
          fail($sformatf("lane %0d paused within list %0d with issue_ready high", i, lists[0].edge_number));
        end
      end
    end
    if (taken) take_beat();
    last_valid = issue_valid === 1'b1;
    last_ready = issue_ready;
    last_lanes = issue_lane_valid;
    last_desc = issue_desc;
    last_last = issue_last;
  endtask

  // SLICE MODEL
  // Advances the documented slice state by one cycle with the inputs that the
  // slice samples at the coming clock edge.
  task automatic advance();
    int         now = cycle % 8;
    int         chosen;
    bit [127:0] taken_now = '0;
    bit [127:0] sets;
    bit [127:0] next_pending;
    bit [127:0] next_done;
    bit         take;
    bit         next_held;
    bit         busy_base;

    if (!rst_at[(cycle + 7) % 8]) begin
      enter_reset();
      return;
    end
    if (!model_valid) return;
    if (in_reset) begin
      in_reset = 0;
      last_event = cycle;
      last_drain_event = cycle;
    end

    watch_issue();
    take = enable_valid && enable_ready === 1'b1;

    // Pick of this cycle. A local child is set pending two cycles after its parent's pick,
    // a remote one leaves on act_out three cycles after it.
    chosen = first_group(pending_groups);
    if (chosen >= 0) begin
      bit [BLOCKS-1:0] mask;
      taken_now[chosen] = 1;
      if (!model.group_mask(slice, chosen, mask)) fail($sformatf("group %0d has no mask", chosen));
      if (model.fault != "") fail(model.fault);
      blocks |= mask;
      for (int r = 0; r < 4; r++) begin
        bit [15:0] child;
        if (!model.child_known[slice][chosen][r / 2]) fail($sformatf("group %0d is picked with child word %0d never written", chosen, r / 2));
        child = model.child_word[slice][chosen][r / 2][16 * (r % 2) +: 16];
        if (!child[15]) continue;
        if (child[8:7] == slice) begin
          arriving[(cycle + 2) % 8][child[6:0]] = 1;
        end else begin
          remote[(cycle + 3) % 8].valid[r] = 1;
          remote[(cycle + 3) % 8].slices[2 * r +: 2] = child[8:7];
          remote[(cycle + 3) % 8].groups[7 * r +: 7] = child[6:0];
        end
      end
      total_picks++;
    end

    // busy of the next cycle
    busy_base = pending_groups != 0 || pick_stage || read_stage || activation_held || remote[now].valid != 0 || start_seen;
    remote[now] = '{valid: '0, slices: '0, groups: '0};

    // pending and done
    sets = arriving[now];
    arriving[now] = '0;
    if (start_seen) begin
      if (pending_groups != 0 || sets != 0) fail("edge started while groups of the previous edge were active");
      next_pending = matched_groups();
      next_done = '0;
      edge_enable = held_vector;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!sets[g]) continue;
        if (!edge_enable[g]) sets_disabled++;
        else if (taken_now[g]) sets_on_pick++;
        else if (done_groups[g]) sets_on_done++;
        else if (pending_groups[g]) sets_on_pending++;
        else sets_taken++;
      end
      next_pending = (pending_groups | (sets & edge_enable & ~done_groups)) & ~taken_now;
      next_done = done_groups | taken_now;
    end

    // act_in is registered once before it is decoded into pending
    for (int lane = 0; lane < 12; lane++) begin
      if (!act_in_valid[lane]) continue;
      if (arriving[(cycle + 1) % 8][act_in_group[7 * lane +: 7]]) sets_doubled++;
      arriving[(cycle + 1) % 8][act_in_group[7 * lane +: 7]] = 1;
    end

    // holding register
    next_held = take || (held && !start_seen);
    if (take) begin
      if (held) fail("vector taken while one was held");
      held_vector = enable_vector;
      void'(vector_queue.pop_front());
      last_event = cycle;
    end

    // state of the next cycle
    expect_busy_base = busy_base;
    expect_busy_open = edge_seen_open;
    edge_seen_open = start_seen || (edge_seen_open && !close_seen);
    start_seen = edge_start;
    start_root = edge_root;
    start_rising = edge_polarity;
    close_seen = edge_close;
    read_stage = pick_stage;
    pick_stage = chosen >= 0;
    activation_held = act_in_valid != 0;
    pending_groups = next_pending;
    done_groups = next_done;
    held = next_held;
    expect_pick = chosen >= 0;
    expect_enable_ready = !next_held;
  endtask

  // CLOCK AND CYCLE PROCESS
  // Inputs change and outputs are judged at the falling edge, half a cycle
  // away from the edge at which the slice samples and updates.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > RUN_LIMIT) fail($sformatf("run still going after %0d cycles", RUN_LIMIT));
    if (!failed) observe();
    drive_reset();
    drive_vector();
    drive_configuration();
    drive_activations();
    drive_edges();
    drive_issue_ready();
    if (!failed) advance();
    previous_draining = draining !== 1'b0;
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_configuration(string what);
    for (int waited = 0; cfg_busy || cfg_queue.size() != 0; waited++) begin
      @(posedge core_clk);
      if (waited > WAIT_LIMIT) fail($sformatf("configuration not finished: %s", what));
    end
  endtask

  task automatic wait_edges(string what);
    for (int waited = 0; edge_requests.size() != 0 || edge_open; waited++) begin
      @(posedge core_clk);
      if (waited > WAIT_LIMIT) fail($sformatf("edges not finished: %s", what));
    end
  endtask

  task automatic wait_idle(string what);
    wait_edges(what);
    for (int waited = 0; lists.size() != 0 || draining !== 1'b0 || cycle - last_drain_event <= SETTLE_CYCLES; waited++) begin
      @(posedge core_clk);
      if (waited > WAIT_LIMIT) fail($sformatf("lists not issued: %s", what));
    end
    wait_configuration(what);
  endtask

  task automatic write_word(bit [31:0] address, bit [31:0] data);
    cfg_queue.push_back('{write: 1, word: window_word(address), data: data});
  endtask

  task automatic read_word(bit [31:0] address);
    cfg_queue.push_back('{write: 0, word: window_word(address), data: 0});
  endtask

  task automatic set_group(int g, bit [4:0] root, bit rise, bit fall);
    // unnamed bits are written as ones and must read back as zero
    write_word(group_address(slice, g), 32'hFFFF_FCE0 | {22'd0, fall, rise, 3'd0, root});
  endtask

  task automatic set_children(int g, bit [15:0] c0, bit [15:0] c1, bit [15:0] c2, bit [15:0] c3);
    write_word(child_address(slice, g, 0), {c1, c0});
    write_word(child_address(slice, g, 1), {c3, c2});
  endtask

  task automatic set_mask(int g, bit [255:0] mask);
    for (int w = 0; w < MASK_WORDS; w++) write_word(mask_address(slice, g, w), mask[32 * w +: 32]);
  endtask

  task automatic set_map(int b, bit [27:0] descriptor);
    write_word(map_address(slice, b), {4'hF, descriptor});
  endtask

  task automatic read_groups();
    for (int g = 0; g < GROUPS; g++) read_word(group_address(slice, g));
  endtask

  function automatic bit [255:0] one_block(int b);
    bit [255:0] mask = '0;
    mask[b] = 1;
    return mask;
  endfunction

  function automatic bit [255:0] random_mask(int percent);
    bit [255:0] mask;
    for (int b = 0; b < BLOCKS; b++) mask[b] = $urandom_range(99) < percent;
    return mask;
  endfunction

  // A child record of another slice, bits outside the named fields set at random.
  function automatic bit [15:0] record_of(int target_slice, int group);
    return child_record(target_slice, group) | (16'($urandom_range(63)) << 9);
  endfunction

  function automatic bit [15:0] random_record(int valid_percent, int local_percent);
    int target = slice;
    if ($urandom_range(99) >= valid_percent) return 16'($urandom_range(16'h7FFF));
    if ($urandom_range(99) >= local_percent) target = (slice + 1 + $urandom_range(2)) % SLICES;
    return record_of(target, $urandom_range(GROUPS - 1));
  endfunction

  task automatic clear_tables();
    for (int g = 0; g < GROUPS; g++) begin
      set_group(g, 0, 0, 0);
      set_children(g, 0, 0, 0, 0);
      set_mask(g, '0);
    end
    for (int b = 0; b < BLOCKS; b++) set_map(b, 28'($urandom));
    wait_configuration("clearing the tables");
  endtask

  task automatic random_tables(int roots, int match_percent, int valid_percent, int local_percent, int mask_percent);
    for (int g = 0; g < GROUPS; g++) begin
      set_group(g, 5'($urandom_range(roots - 1)), $urandom_range(99) < match_percent, $urandom_range(99) < match_percent);
      set_children(g, random_record(valid_percent, local_percent), random_record(valid_percent, local_percent),
                   random_record(valid_percent, local_percent), random_record(valid_percent, local_percent));
      set_mask(g, random_mask(mask_percent));
    end
    for (int b = 0; b < BLOCKS; b++) set_map(b, 28'($urandom));
    wait_configuration("random tables");
  endtask

  task automatic push_edge(int root, bit rising);
    edge_requests.push_back('{root: 5'(root), rising: rising});
  endtask

  task automatic push_vector(bit [127:0] vector);
    vector_queue.push_back(vector);
  endtask

  task automatic run_edge(int root, bit rising, bit [127:0] vector, string what);
    push_vector(vector);
    push_edge(root, rising);
    wait_edges(what);
  endtask

  task automatic random_edges(int count, int roots, string what);
    for (int n = 0; n < count; n++) push_edge($urandom_range(roots - 1), $urandom_range(1));
    wait_edges(what);
  endtask

  // TEST: TABLES
  task automatic test_tables();
    for (int g = 0; g < GROUPS; g++) set_group(g, 5'($urandom), $urandom_range(1), $urandom_range(1));
    read_groups();
    for (int g = GROUPS - 1; g >= 0; g--) write_word(group_address(slice, g), $urandom);
    read_groups();

    // each half of a child word written alone, the other half kept
    for (int g = 0; g < GROUPS; g++) begin
      write_word(child_address(slice, g, 0), $urandom);
      read_word(child_address(slice, g, 0));
      write_word(child_address(slice, g, 1), $urandom);
      read_word(child_address(slice, g, 0));
      read_word(child_address(slice, g, 1));
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      write_word(child_address(slice, g, g % 2), $urandom);
      read_word(child_address(slice, g, 0));
      read_word(child_address(slice, g, 1));
    end

    // every mask word, then single words written into full ones
    for (int g = 0; g < GROUPS; g++) set_mask(g, random_mask(50));
    for (int g = 0; g < GROUPS; g++) begin
      for (int w = 0; w < MASK_WORDS; w++) read_word(mask_address(slice, g, w));
    end
    for (int n = 0; n < 64; n++) begin
      int g = $urandom_range(GROUPS - 1);
      write_word(mask_address(slice, g, $urandom_range(MASK_WORDS - 1)), $urandom);
      for (int w = 0; w < MASK_WORDS; w++) read_word(mask_address(slice, g, w));
    end

    for (int b = 0; b < BLOCKS; b++) write_word(map_address(slice, b), $urandom);
    for (int b = 0; b < BLOCKS; b++) read_word(map_address(slice, b));
    for (int b = BLOCKS - 1; b >= 0; b -= 3) begin
      write_word(map_address(slice, b), $urandom);
      read_word(map_address(slice, b));
      read_word(map_address(slice, b ^ 1));
    end
    wait_configuration("table reads and writes");

    // the tables as the edges use them
    ready_mode = READY_HIGH;
    random_tables(4, 50, 60, 50, 10);
    vector_auto = 1;
    random_edges(20, 4, "edges over random tables");
    wait_idle("edges over random tables");
    read_groups();
    for (int g = 0; g < GROUPS; g += 5) read_word(child_address(slice, g, 1));
    wait_configuration("tables after edges");

    test_close_requests(60);
  endtask

  // TEST: REQUESTS AFTER A CLOSE
  bit [255:0] listed_blocks = '0;
  bit [127:0] listing_groups = '0;
  int         listing_group[8];

  function automatic int unlisted_group();
    int g;
    do g = $urandom_range(GROUPS - 1); while (listing_groups[g]);
    return g;
  endfunction

  function automatic int unlisted_block();
    int b;
    do b = $urandom_range(BLOCKS - 1); while (listed_blocks[b]);
    return b;
  endfunction

  // 12 to 40 listed blocks, of which 9 to 16 on one lane
  function automatic bit [255:0] deep_mask();
    bit [255:0] mask = '0;
    int lane = $urandom_range(LANES - 1);
    int deep = $urandom_range(LANE_DEPTH + 1, 2 * LANE_DEPTH);
    int total = $urandom_range(12, 40);
    for (int count = 0; count < total; ) begin
      int b = count < deep ? lane + LANES * $urandom_range(BLOCKS / LANES - 1) : $urandom_range(BLOCKS - 1);
      if (listed_blocks[b] && !mask[b]) begin
        mask[b] = 1;
        count++;
      end
    end
    return mask;
  endfunction

  // Writes go to words that no edge reads. Reads may be of any word.
  task automatic queue_requests(int count);
    for (int n = 0; n < count; n++) begin
      bit [31:0] address;
      bit        write = 1;
      case ($urandom_range(5))
        0: address = mask_address(slice, unlisted_group(), $urandom_range(MASK_WORDS - 1));
        1: address = child_address(slice, unlisted_group(), $urandom_range(1));
        2: address = map_address(slice, unlisted_block());
        3: begin
          write = 0;
          address = map_address(slice, $urandom_range(BLOCKS - 1));
        end
        4: begin
          write = 0;
          address = mask_address(slice, listing_group[$urandom_range(7)], $urandom_range(MASK_WORDS - 1));
        end
        default: begin
          write = 0;
          address = child_address(slice, listing_group[$urandom_range(7)], $urandom_range(1));
        end
      endcase
      if (write) write_word(address, $urandom);
      if (!write || $urandom_range(1)) read_word(address);
    end
  endtask

  task automatic read_slice_tables();
    for (int g = 0; g < GROUPS; g++) begin
      read_word(child_address(slice, g, 0));
      read_word(child_address(slice, g, 1));
      for (int w = 0; w < MASK_WORDS; w++) read_word(mask_address(slice, g, w));
    end
    for (int b = 0; b < BLOCKS; b++) read_word(map_address(slice, b));
  endtask

  task automatic test_close_requests(int edges);
    int started;
    int closed;
    int deep_before = deep_lists;
    int gap_before = requests_after_gap;
    int drain_before = requests_after_drain;
    int alone_before = empty_lists_alone;

    // half of each lane's blocks are listed
    for (int lane = 0; lane < LANES; lane++) begin
      for (int count = 0; count < BLOCKS / LANES / 2; ) begin
        int b = lane + LANES * $urandom_range(BLOCKS / LANES - 1);
        if (!listed_blocks[b]) begin
          listed_blocks[b] = 1;
          count++;
        end
      end
    end

    // eight groups on roots 20 to 27, none with a valid child
    for (int i = 0; i < 8; i++) begin
      do listing_group[i] = $urandom_range(GROUPS - 1); while (listing_groups[listing_group[i]]);
      listing_groups[listing_group[i]] = 1;
      set_group(listing_group[i], 20 + i, 1, 1);
      set_children(listing_group[i], random_record(0, 0), random_record(0, 0), random_record(0, 0), random_record(0, 0));
      set_mask(listing_group[i], deep_mask());
    end
    wait_configuration("groups with deep lists");
    vector_auto = 1;
    vector_density = 100;

    for (int n = 0; n < edges; n++) begin
      int  plan = $urandom_range(99);
      bit  hold = plan < 45;
      bit  keep_low = hold && $urandom_range(3) == 0;    // still low at the next start
      int  release_delay = hold ? $urandom_range(150) : 0;
      int  later_delay = $urandom_range(1) ? $urandom_range(120) : -1;

      // the port held low, stalling at random, or taking every beat
      if (hold) begin
        ready_mode = READY_LOW;
      end else if (plan < 70) begin
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end else begin
        ready_mode = READY_HIGH;
      end

      // root 31 matches no group, so every fifth list is empty
      started = edges_started;
      push_edge(n % 5 == 4 ? 31 : 20 + $urandom_range(7), $urandom_range(1));
      for (int waited = 0; edges_started == started; waited++) begin
        @(posedge core_clk);
        // A list that the queue cannot hold keeps the requests, and so the next start, waiting.
        if (waited == 300) ready_mode = READY_HIGH;
        if (waited > WAIT_LIMIT) fail("edge not started after a close with requests");
      end

      // queued while the edge is open, so the first goes at the first cycle that the rule allows
      queue_requests($urandom_range(1, 4));
      closed = edges_closed;
      for (int waited = 0; edges_closed == closed; waited++) begin
        @(posedge core_clk);
        // The edge cannot close before the previous list has been read from the map.
        if (waited == 300) ready_mode = READY_HIGH;
        if (waited > WAIT_LIMIT) fail("edge not closed with requests queued");
      end

      for (int t = 0; t <= release_delay || t <= later_delay; t++) begin
        if (hold && !keep_low && t == release_delay) ready_mode = READY_HIGH;
        if (t == later_delay) queue_requests($urandom_range(1, 3));
        @(posedge core_clk);
      end
      if (!keep_low) wait_configuration("requests after a close");
    end

    ready_mode = READY_HIGH;
    wait_idle("requests after a close");
    read_slice_tables();
    wait_configuration("tables after the closes");

    $display("NOTE %0d closes, %0d deep lists, requests in the first cycle allowed: %0d after the close gap, %0d after draining fell",
             edges, deep_lists - deep_before, requests_after_gap - gap_before, requests_after_drain - drain_before);
    $display("NOTE %0d empty lists closed alone, draining high for %0d to %0d cycles",
             empty_lists_alone - alone_before, empty_drain_shortest, empty_drain_longest);
    if (deep_lists - deep_before < edges / 2 || requests_after_gap - gap_before < edges / 10 ||
        requests_after_drain - drain_before < edges / 2) begin
      fail("too few deep lists or requests at the first cycle allowed");
    end
  endtask

  // TEST: EDGES
  task automatic test_edges();
    bit [127:0] all = '1;
    clear_tables();
    ready_mode = READY_HIGH;
    strict_rate = 1;

    // an edge with no match gives an empty list
    run_edge(3, 1, all, "an edge with no match");

    // every group on every lane over twelve edges, one activation per cycle
    for (int g = 0; g < GROUPS; g++) set_mask(g, one_block(2 * g + g % 2));
    wait_configuration("every group on every lane");
    for (int rotation = 0; rotation < 12; rotation++) begin
      for (int g = 0; g < GROUPS; g++) injections.push_back('{offset: 4 + g, lane: (g + rotation) % 12, group: 7'(g)});
      run_edge(30, rotation % 2, all, "every group on every lane");
    end

    // one group, then a local chain 10 -> 11 -> 12 -> 13 and a loop back to 10
    set_group(10, 3, 1, 0);
    set_mask(10, one_block(5));
    set_children(10, record_of(slice, 11), 0, 0, 0);
    set_children(11, 0, record_of(slice, 12), 0, 0);
    set_children(12, 0, 0, record_of(slice, 13), 0);
    set_children(13, 0, 0, 0, record_of(slice, 10));
    set_mask(11, one_block(6) | one_block(200));
    set_mask(12, one_block(7) | one_block(5));
    set_mask(13, one_block(255));
    wait_configuration("a local chain");
    run_edge(3, 1, all, "a local chain");
    run_edge(3, 0, all, "a falling edge with rise only");

    // remote children on every record lane
    set_children(20, record_of((slice + 1) % SLICES, 5), record_of((slice + 2) % SLICES, 127),
                 record_of((slice + 3) % SLICES, 0), record_of((slice + 1) % SLICES, 64));
    set_children(21, record_of(slice, 22), record_of((slice + 2) % SLICES, 1), 0, record_of((slice + 3) % SLICES, 77));
    set_group(20, 7, 0, 1);
    set_group(21, 7, 0, 1);
    set_mask(20, one_block(64) | one_block(65) | one_block(66) | one_block(67));
    set_mask(22, one_block(1));
    wait_configuration("remote children");
    run_edge(7, 0, all, "remote children");

    // a child whose enable bit is clear is dropped
    run_edge(7, 0, ~(128'd1 << 22), "a disabled child");
    run_edge(7, 0, ~(128'd1 << 21), "a disabled parent");

    // two lanes naming one group in one cycle, a self loop, a group already done
    set_children(50, record_of(slice, 50), record_of(slice, 51), 0, 0);
    set_children(51, record_of(slice, 50), 0, 0, 0);
    set_mask(50, one_block(100));
    set_mask(51, one_block(101));
    set_group(50, 9, 1, 1);
    wait_configuration("meeting requests");
    injections.push_back('{offset: 3, lane: 0, group: 7'(52)});
    injections.push_back('{offset: 3, lane: 7, group: 7'(52)});
    injections.push_back('{offset: 12, lane: 3, group: 7'(50)});
    injections.push_back('{offset: 12, lane: 11, group: 7'(51)});
    run_edge(9, 1, all, "meeting requests");

    // heavy traffic on a few groups, so that sets meet picks, pending and done groups
    random_tables(2, 30, 70, 60, 4);
    vector_auto = 1;
    vector_density = 85;
    for (int g = 0; g < 6; g++) random_injection_groups.push_back(7'($urandom_range(GROUPS - 1)));
    for (int n = 0; n < 40; n++) begin
      random_injection_percent = 4;
      random_injection_window = 8 + $urandom_range(30);
      push_edge($urandom_range(1), $urandom_range(1));
      wait_edges("heavy activation traffic");
      random_injection_percent = 0;
    end
    wait_idle("heavy activation traffic");
    random_injection_groups.delete();

    $display("NOTE sets taken %0d, on pending %0d, on done %0d, in the pick cycle %0d, disabled %0d, doubled %0d",
             sets_taken, sets_on_pending, sets_on_done, sets_on_pick, sets_disabled, sets_doubled);
    if (sets_on_pending == 0 || sets_on_done == 0 || sets_on_pick == 0 || sets_disabled == 0 || sets_doubled == 0) begin
      fail("some meeting of requests never happened");
    end
  endtask

  // TEST: EDGE READY
  task automatic test_ready();
    bit [127:0] all = '1;
    clear_tables();
    ready_mode = READY_HIGH;

    // a long local chain keeps the edge open, and its list fits in the lane queues
    for (int g = 0; g < 40; g++) begin
      set_children(g, record_of(slice, g + 1), 0, 0, 0);
      if (g < 8) set_mask(g, one_block(4 * g) | one_block(4 * g + 1) | one_block(4 * g + 2) | one_block(4 * g + 3));
    end
    set_group(0, 2, 1, 1);
    wait_configuration("a long chain");

    // no vector, so no edge_ready
    wait_cycles(20);
    if (edge_ready !== 1'b0) fail("edge_ready high before any vector");

    // the next edge's vector taken while the edge is open
    push_vector(all);
    wait_cycles(10);
    if (edge_ready !== 1'b1) fail("edge_ready low with a vector held and the slice idle");
    push_edge(2, 1);
    push_vector(all);
    for (int waited = 0; !edge_open; waited++) begin
      @(posedge core_clk);
      if (waited > 200) fail("the edge did not start");
    end
    wait_cycles(40);
    if (!held) fail("the next vector was not taken during the open edge");
    wait_edges("a vector held through an open edge");
    wait_cycles(20);
    if (edge_ready !== 1'b1) fail("edge_ready low after the close with a vector held");

    // a closed list waiting behind a list whose last beat is not taken
    ready_mode = READY_LOW;
    push_edge(2, 0);
    push_vector(all);
    wait_edges("the first stalled list");
    wait_cycles(20);
    if (edge_ready !== 1'b1) fail("edge_ready low with one list in the queue");
    push_edge(2, 1);
    push_vector(all);
    wait_edges("the second stalled list");
    wait_cycles(60);
    if (edge_ready !== 1'b0) fail("edge_ready high with a closed list waiting");
    ready_mode = READY_HIGH;
    wait_cycles(100);
    if (edge_ready !== 1'b1) fail("edge_ready low once the lists were issued");
    push_edge(2, 0);
    wait_idle("after the stalled lists");

    $display("NOTE settled cycles with a vector held: %0d in an open edge, %0d behind a waiting list", ready_held_open, ready_held_spare);
    if (ready_held_open == 0 || ready_held_spare == 0) fail("edge_ready was not judged with a vector held");
  endtask

  // TEST: RESETS
  task automatic reset_slice(int length, string what);
    int first_resets = resets_seen;
    reset_remaining = length;
    // queued before the slice leaves reset, so the first read goes out in the first cycle after
    read_groups();
    for (int waited = 0; resets_seen == first_resets || in_reset; waited++) begin
      @(posedge core_clk);
      if (waited > 200) fail($sformatf("reset not seen: %s", what));
    end
  endtask

  task automatic check_tables_kept();
    for (int g = 0; g < GROUPS; g += 3) begin
      read_word(child_address(slice, g, 0));
      read_word(child_address(slice, g, 1));
      read_word(mask_address(slice, g, g % MASK_WORDS));
    end
    for (int b = 0; b < BLOCKS; b += 7) read_word(map_address(slice, b));
  endtask

  task automatic test_reset();
    vector_auto = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 60;

    // A reset of one cycle is the shortest that a synchronous reset takes. The request register
    // still holds a write with the rise bit set when it acts, so a rise bit without its reset shows.
    for (int length = 1; length <= 3; length++) begin
      random_tables(4, 100, 60, 50, 8);
      for (int g = 0; g < GROUPS; g++) set_group(g, 5'($urandom_range(3)), 1, 1);
      wait_configuration("groups before a short reset");
      wait_cycles(5);
      reset_slice(length, "a short reset");
      wait_configuration("groups after a short reset");
      random_edges(10, 4, "edges after a short reset");
      wait_idle("edges after a short reset");
    end

    // a reset in the middle of an edge, with lists in the queue
    for (int round = 0; round < 4; round++) begin
      random_tables(3, 60, 70, 50, 20);
      random_edges(3, 3, "edges before a reset");
      wait_idle("edges before a reset");
      ready_mode = READY_LOW;
      for (int n = 0; n < 2; n++) push_edge($urandom_range(2), $urandom_range(1));
      for (int waited = 0; edges_started == edges_closed; waited++) begin
        @(posedge core_clk);
        if (waited > 2000) fail("no edge to cut");
      end
      wait_cycles($urandom_range(12, 2));
      edge_requests.delete();
      reset_slice(round == 0 ? RESET_CYCLES : $urandom_range(2, 20), "a reset within an edge");
      ready_mode = READY_RANDOM;
      check_tables_kept();
      wait_configuration("tables after a reset");
      random_tables(3, 60, 70, 50, 20);
      random_edges(8, 3, "edges after a reset");
      wait_idle("edges after a reset");
    end
    if (first_cycle_accesses < 7) fail($sformatf("only %0d table reads in the first cycle after a reset", first_cycle_accesses));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    random_tables(6, 40, 55, 50, 6);
    vector_auto = 1;
    vector_density = 90;
    vector_delay_max = 12;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 12; n++) begin
        random_injection_percent = 2;
        random_injection_window = 10 + $urandom_range(20);
        push_edge($urandom_range(5), $urandom_range(1));
        wait_edges("workload");
      end
      random_injection_percent = 0;
      if (round == 2) begin
        ready_mode = READY_HIGH;
        strict_rate = 1;
      end
      if (round == 4) begin
        strict_rate = 0;
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end
      wait_idle("workload");
      for (int k = 0; k < 8; k++) begin
        int g = $urandom_range(GROUPS - 1);
        set_group(g, 5'($urandom_range(5)), $urandom_range(1), $urandom_range(1));
        set_mask(g, random_mask(6));
        set_children(g, random_record(55, 50), random_record(55, 50), random_record(55, 50), random_record(55, 50));
      end
      wait_configuration("workload table changes");
    end
    wait_idle("workload");
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    clear_tables();
    for (int g = 0; g < 8; g++) begin
      set_group(g, 1, 1, 1);
      set_mask(g, random_mask(70));
      set_children(g, 0, 0, 0, 0);
    end
    set_mask(8, '1);
    set_group(8, 1, 0, 1);
    wait_configuration("full lists");
    vector_auto = 1;
    vector_density = 100;

    // long stalls with full lane queues
    for (int n = 0; n < 4; n++) begin
      push_edge(1, n % 2);
      ready_mode = READY_RANDOM;
      ready_percent = 10;
      for (int waited = 0; edges_closed <= n; waited++) begin
        @(posedge core_clk);
        if (waited > 8000) fail("stalled edge did not close");
      end
      ready_mode = READY_LOW;
      wait_cycles(150);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_idle("stalled lists");

    // lists that change size as the queue drains
    random_tables(3, 50, 40, 60, 40);
    vector_delay_max = 30;
    for (int round = 0; round < 5; round++) begin
      ready_percent = 5 + 20 * round;
      random_edges(6, 3, "random stalls");
    end
    wait_idle("random stalls");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slice=%d", slice));
    void'($urandom(seed));
    slice_id = 2'(slice);
    model = new();
    model.masks_optional = 0;

    for (int waited = 0; in_reset || !model_valid; waited++) begin
      @(posedge core_clk);
      if (waited > 100) fail("the power-up reset did not end");
    end

    case (test_name)
      "tables":   test_tables();
      "edges":    test_edges();
      "ready":    test_ready();
      "reset":    test_reset();
      "workload": test_workload();
      "stalls":   test_stalls();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("the end of the test");
    if (edges_closed == 0) fail("no edge was closed");
    // A CHILD or MASK write reads its SRAM word first, so a whole-word write must end sooner.
    if (staged_write_shortest != 0 && plain_write_longest >= staged_write_shortest) begin
      fail($sformatf("a GROUP or MAP write took %0d cycles, a read-modify-write only %0d", plain_write_longest, staged_write_shortest));
    end
    $display("NOTE %0d edges, %0d picks, %0d descriptors issued, %0d table accesses, %0d resets",
             edges_closed, total_picks, descriptors_issued, cfg_completed, resets_seen);
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
