`timescale 1ns/1ps

module sched_tb;

  import sched_model_pkg::*;

  // SETTINGS
  localparam int HREADY_TIMEOUT = 150;          // hclk cycles
  localparam int IDLE_TIMEOUT = 20000;          // core cycles
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 32;
  localparam int ARM_CYCLES = 40;
  localparam int PROPOSAL_DELAY = 10;           // core cycles from a go to the next proposal

  localparam bit [1:0] HTRANS_IDLE = 2'b00;
  localparam bit [1:0] HTRANS_BUSY = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ = 2'b11;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_UNTIL = 3;

  localparam int VECTOR_ONES = 0;
  localparam int VECTOR_FIXED = 1;
  localparam int VECTOR_RANDOM = 2;

  localparam int GO_SHIFT_TIME = 1;
  localparam int GO_FLIP_POLARITY = 2;
  localparam int GO_OTHER_ROOT = 3;

  localparam int RESET_CORE = 1;
  localparam int RESET_HCLK = 2;
  localparam int RESET_BOTH = 3;

  localparam int START_NEXT = 0;                // address phase at the second hclk edge from now
  localparam int START_NOW = 1;                 // address phase at the next hclk edge
  localparam int START_AT_RELEASE = 2;          // address phase at the first hclk edge after core_rst_n rises

  typedef struct {
    int        kind;
    bit [39:0] shift;
    int        root;
  } go_change_t;

  typedef struct {
    bit        cut;
    bit        error;
    bit        ignored;                         // taken at the 1st to 3rd hclk edge after hresetn rose
    bit        core_window;                     // started while the bridge may see the core in reset
    realtime   start;
    bit [31:0] data;
    int        cycles;
  } ahb_result_t;

  typedef struct packed {
    bit        select;
    bit [31:0] address;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [31:0] data;
  } ahb_drive_t;

  // RUN SETTINGS
  real   core_period_ns = 1.30;
  real   hclk_period_ns = 2.5;
  real   hclk_offset_ns = 0.0;
  int    seed = 1;
  string test_name = "regs";

  // CLOCKS AND RESETS
  // core_rst_n starts high and falls at the first falling edge of core_clk,
  // so that the power-up reset is a fall like any other and the outputs are
  // judged from the same edge.
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b0;

  // PORTS
  logic         issue_valid      [SLICES];
  logic [3:0]   issue_lane_valid [SLICES];
  logic [111:0] issue_desc       [SLICES];
  logic         issue_last       [SLICES];
  logic         issue_ready      [SLICES] = '{default: 1'b0};
  logic         enable_valid     [SLICES] = '{default: 1'b0};
  logic [127:0] enable_vector    [SLICES] = '{default: '0};
  logic         enable_ready     [SLICES];

  logic         esync_out_valid;
  logic [45:0]  esync_out_edge;
  logic         esync_out_ready = 1'b0;
  logic         esync_in_valid = 1'b0;
  logic [45:0]  esync_in_edge = '0;
  logic         esync_in_ready;

  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'b0011;              // data, privileged
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  // Single slave on the bus, so its own ready closes the loop.
  assign hready = hreadyout;

  // BUS AND RESET DRIVERS
  // The sequences only set requests, and these processes move them to the
  // pins. Verilator did not wake the DUT's combinational logic for pins
  // written from class methods, so no class code drives a DUT input.
  ahb_drive_t bus = '{select: 1'b0, address: 32'h0, trans: HTRANS_IDLE, write: 1'b0, size: 3'd2, burst: 3'd0, data: 32'h0};
  bit         core_reset_request = 1;
  bit         hclk_reset_request = 1;
  bit         hold_for_release = 0;
  realtime    hclk_rise_time = 0;
  realtime    hclk_fall_time = -1;
  realtime    core_fall_time = 0;
  realtime    core_release_time = 0;
  realtime    hclk_release_time = 0;
  realtime    hclk_reset_due = -1;
  realtime    hclk_reset_delay = 0;

  task automatic drive_bus();
    hsel <= bus.select;
    haddr <= bus.address;
    htrans <= bus.trans;
    hwrite <= bus.write;
    hsize <= bus.size;
    hburst <= bus.burst;
    hwdata <= bus.data;
  endtask

  // A transfer placed while core_rst_n is low goes onto the pins as it rises,
  // so that its address phase is sampled at the first hclk edge after. One
  // process drives the pins for both events, to keep a single driver.
  // An hresetn fall due before the next falling edge of hclk is scheduled
  // from this one. The delay is copied first, because Verilator evaluated
  // an intra-assignment delay after the statements that followed it.
  always @(negedge hclk or posedge core_rst_n) begin
    if ($realtime == hclk_fall_time) begin
      if (!hold_for_release) drive_bus();
      if (!hclk_reset_request && !hresetn) hclk_release_time = $realtime;
      if (hclk_reset_due >= $realtime && hclk_reset_due < $realtime + hclk_period_ns) begin
        hclk_reset_delay = hclk_reset_due - $realtime;
        hclk_reset_due = -1;
        hclk_reset_request = 1;
        hresetn <= #(hclk_reset_delay) 1'b0;
      end else begin
        hresetn <= !hclk_reset_request;
      end
    end else if (hold_for_release) begin
      drive_bus();
      hold_for_release = 0;
    end
  end

  always @(negedge core_clk) begin
    if (core_reset_request && core_rst_n) core_reset_fall();
    if (!core_reset_request && !core_rst_n) core_release_time = $realtime;
    core_rst_n <= !core_reset_request;
  end

  sched_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .issue0_valid      (issue_valid[0]),
    .issue0_lane_valid (issue_lane_valid[0]),
    .issue0_desc       (issue_desc[0]),
    .issue0_last       (issue_last[0]),
    .issue0_ready      (issue_ready[0]),
    .issue1_valid      (issue_valid[1]),
    .issue1_lane_valid (issue_lane_valid[1]),
    .issue1_desc       (issue_desc[1]),
    .issue1_last       (issue_last[1]),
    .issue1_ready      (issue_ready[1]),
    .issue2_valid      (issue_valid[2]),
    .issue2_lane_valid (issue_lane_valid[2]),
    .issue2_desc       (issue_desc[2]),
    .issue2_last       (issue_last[2]),
    .issue2_ready      (issue_ready[2]),
    .issue3_valid      (issue_valid[3]),
    .issue3_lane_valid (issue_lane_valid[3]),
    .issue3_desc       (issue_desc[3]),
    .issue3_last       (issue_last[3]),
    .issue3_ready      (issue_ready[3]),
    .enable0_valid     (enable_valid[0]),
    .enable0_vector    (enable_vector[0]),
    .enable0_ready     (enable_ready[0]),
    .enable1_valid     (enable_valid[1]),
    .enable1_vector    (enable_vector[1]),
    .enable1_ready     (enable_ready[1]),
    .enable2_valid     (enable_valid[2]),
    .enable2_vector    (enable_vector[2]),
    .enable2_ready     (enable_ready[2]),
    .enable3_valid     (enable_valid[3]),
    .enable3_vector    (enable_vector[3]),
    .enable3_ready     (enable_ready[3]),
    .esync_out_valid   (esync_out_valid),
    .esync_out_edge    (esync_out_edge),
    .esync_out_ready   (esync_out_ready),
    .esync_in_valid    (esync_in_valid),
    .esync_in_edge     (esync_in_edge),
    .esync_in_ready    (esync_in_ready),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // BENCH STATE
  sched_model  model;
  bit          failed = 0;
  int unsigned core_cycle = 0;
  int unsigned hclk_cycle = 0;
  int unsigned last_activity = 0;
  sched_record records[$];
  bit [39:0]   times[$];

  // core reset window
  bit core_hold = 1;
  int edges_since_fall = 0;
  int edges_since_rise = 0;

  // issue sinks
  int         ready_mode [SLICES] = '{default: READY_HIGH};
  int         ready_percent [SLICES] = '{default: 100};
  int         ready_until_remaining [SLICES] = '{default: 0};
  bit         strict_rate [SLICES] = '{default: 0};
  bit         last_valid [SLICES] = '{default: 0};
  bit         last_ready [SLICES] = '{default: 0};
  bit [3:0]   last_lanes [SLICES] = '{default: 0};
  bit [111:0] last_desc [SLICES] = '{default: 0};
  bit         last_last [SLICES] = '{default: 0};
  int         list_beats [SLICES] = '{default: 0};
  int         list_delivered [SLICES] = '{default: 0};
  bit         streaming [SLICES][LANES];
  int         lists_issued [SLICES] = '{default: 0};
  int         descriptors_issued [SLICES] = '{default: 0};

  // enable sources
  bit [127:0] vector_plan [SLICES][$];
  int         vector_mode [SLICES] = '{default: VECTOR_ONES};
  bit [127:0] vector_fixed [SLICES] = '{default: '1};
  int         vector_density [SLICES] = '{default: 90};
  int         vector_delay_max [SLICES] = '{default: 0};
  int         vector_after_go [SLICES] = '{default: -1};
  int         vectors_taken [SLICES] = '{default: 0};
  int         vector_countdown [SLICES] = '{default: 0};
  bit         vector_waiting [SLICES] = '{default: 0};
  bit         vector_offered [SLICES] = '{default: 0};

  // link block
  int         link_budget = -1;
  int         link_ready_percent = 100;
  int         link_go_delay_min = 0;
  int         link_go_delay_max = 0;
  bit         link_taken = 0;
  root_edge_t link_proposal = 0;
  bit         link_go_driven = 0;
  int         link_go_countdown = 0;
  root_edge_t link_go = 0;
  go_change_t go_changes[$];
  int         gos_driven = 0;
  int         gos_taken = 0;
  int         proposals_offered = 0;
  int unsigned proposal_due = 0;
  int unsigned go_taken_cycle = 0;
  int unsigned go_valid_cycle = 0;
  int         go_waits[$];
  bit         last_out_valid = 0;
  bit         last_out_ready = 0;
  root_edge_t last_out_edge = 0;

  // bus
  bit          ctrl_write_busy = 0;
  int          transfers_done = 0;
  bit          last_error_first = 0;
  int          hready_low = 0;
  int          edges_since_release = 0;
  bit          quiet_expected = 0;
  bit          hclk_checks = 0;

  // FAILURE
  function automatic void fail(string what);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (at %0t ns, core cycle %0d)", what, $realtime, core_cycle);
    end
    $finish;
  endfunction

  function automatic string hex(bit [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // CORE RESET BOOKKEEPING
  task automatic core_reset_fall();
    core_fall_time = $realtime;
    core_hold = 1;
    edges_since_fall = 0;
    edges_since_rise = 0;
    model.core_reset();
    link_taken = 0;
    link_go_driven = 0;
    link_budget = -1;
    proposal_due = 0;
    go_changes.delete();
    gos_driven = 0;
    for (int k = 0; k < SLICES; k++) vectors_taken[k] = 0;
  endtask

  // CORE OUTPUTS IN RESET
  task automatic expect_core_outputs_low(string when);
    for (int k = 0; k < SLICES; k++) begin
      if (issue_valid[k] !== 1'b0) fail($sformatf("issue%0d_valid high %s", k, when));
      if (enable_ready[k] !== 1'b0) fail($sformatf("enable%0d_ready high %s", k, when));
    end
    if (esync_out_valid !== 1'b0) fail($sformatf("esync_out_valid high %s", when));
    if (esync_in_ready !== 1'b0) fail($sformatf("esync_in_ready high %s", when));
  endtask

  task automatic core_hold_step();
    if (!core_rst_n) begin
      edges_since_fall++;
      if (edges_since_fall >= 5) begin
        expect_core_outputs_low($sformatf("after edge %0d of core reset", edges_since_fall - 1));
      end
    end else if (edges_since_fall != 0) begin
      edges_since_rise++;
      if (edges_since_rise <= 6) begin
        expect_core_outputs_low($sformatf("after edge %0d since core reset rose", edges_since_rise - 1));
      end else begin
        for (int k = 0; k < SLICES; k++) begin
          if (enable_ready[k] !== 1'b1) fail($sformatf("enable%0d_ready not high after the 6th edge since core reset rose", k));
        end
        for (int k = 0; k < SLICES; k++) begin
          last_valid[k] = 0;
          last_ready[k] = 0;
          list_beats[k] = 0;
          list_delivered[k] = 0;
          for (int i = 0; i < LANES; i++) streaming[k][i] = 0;
        end
        last_out_valid = 0;
        last_out_ready = 0;
        core_hold = 0;
      end
    end
  endtask

  // ISSUE MONITOR
  task automatic take_beat(int k);
    sched_list list;
    int carried = 0;
    if (model.lists[k].size() == 0) begin
      fail($sformatf("issue%0d beat with no list outstanding", k));
      return;
    end
    list = model.lists[k][0];
    for (int i = 0; i < LANES; i++) begin
      if (issue_lane_valid[k][i] && list.unknown) begin
        carried++;
      end else if (issue_lane_valid[k][i]) begin
        bit [27:0] expected;
        if (list.lane[i].size() == 0) begin
          fail($sformatf("issue%0d lane %0d carries more descriptors than list %0d holds", k, i, list.edge_number));
          return;
        end
        expected = list.lane[i].pop_front();
        if (issue_desc[k][28 * i +: 28] != expected) begin
          fail($sformatf("issue%0d lane %0d descriptor %07h, expected %07h (list %0d)",
                         k, i, issue_desc[k][28 * i +: 28], expected, list.edge_number));
        end
        streaming[k][i] = 1;
        carried++;
      end
    end
    list_beats[k]++;
    list_delivered[k] += carried;
    descriptors_issued[k] += carried;
    if (issue_last[k]) begin
      if (list.descriptors() != 0) begin
        fail($sformatf("issue%0d_last with %0d descriptors of list %0d still to come", k, list.descriptors(), list.edge_number));
      end
      if (list_delivered[k] == 0 && list_beats[k] != 1) begin
        fail($sformatf("issue%0d empty list %0d took %0d beats", k, list.edge_number, list_beats[k]));
      end
      if (list_delivered[k] != 0 && carried == 0) begin
        fail($sformatf("issue%0d last beat of list %0d carries no descriptor", k, list.edge_number));
      end
      void'(model.lists[k].pop_front());
      lists_issued[k]++;
      list_beats[k] = 0;
      list_delivered[k] = 0;
      for (int i = 0; i < LANES; i++) streaming[k][i] = 0;
    end else if (carried == 0) begin
      fail($sformatf("issue%0d beat of list %0d without issue%0d_last carries no descriptor", k, list.edge_number, k));
    end else if (list.descriptors() == 0 && !list.unknown) begin
      fail($sformatf("issue%0d list %0d has no descriptor left but the beat is not last", k, list.edge_number));
    end
    last_activity = core_cycle;
  endtask

  task automatic watch_issue(int k);
    bit taken = issue_valid[k] && issue_ready[k];
    if (last_valid[k] && !last_ready[k]) begin
      if (!issue_valid[k]) begin
        fail($sformatf("issue%0d_valid fell while issue%0d_ready was low", k, k));
      end else begin
        bit same = issue_lane_valid[k] == last_lanes[k] && issue_last[k] == last_last[k];
        for (int i = 0; i < LANES; i++) begin
          if (last_lanes[k][i] && issue_desc[k][28 * i +: 28] != last_desc[k][28 * i +: 28]) same = 0;
        end
        if (!same) fail($sformatf("issue%0d beat changed while issue%0d_ready was low", k, k));
      end
    end
    if (strict_rate[k] && ready_mode[k] == READY_HIGH && model.lists[k].size() != 0) begin
      for (int i = 0; i < LANES; i++) begin
        if (streaming[k][i] && model.lists[k][0].lane[i].size() != 0 && !(taken && issue_lane_valid[k][i])) begin
          fail($sformatf("issue%0d lane %0d paused within list %0d with ready high", k, i, model.lists[k][0].edge_number));
        end
      end
    end
    if (taken) take_beat(k);
    last_valid[k] = issue_valid[k];
    last_ready[k] = issue_ready[k];
    last_lanes[k] = issue_lane_valid[k];
    last_desc[k] = issue_desc[k];
    last_last[k] = issue_last[k];
  endtask

  // LINK MONITOR
  task automatic watch_link(bit proposal_taken, bit go_taken);
    root_edge_t offered = esync_out_edge;
    root_edge_t expected;
    bit held = last_out_valid && !last_out_ready;
    if (esync_in_ready && !link_taken) fail("esync_in_ready high with no proposal taken");
    if (esync_out_valid) begin
      if (held && offered != last_out_edge) begin
        fail($sformatf("proposal changed from %s to %s before it was taken", edge_text(last_out_edge), edge_text(offered)));
      end
      if (!held) begin
        if (link_taken) fail("proposal offered before the go of the previous one was taken");
        if (!model.run && !ctrl_write_busy) fail("proposal offered with CTRL.run clear");
        if (proposal_due != 0 && core_cycle != proposal_due && model.run && !ctrl_write_busy) begin
          fail($sformatf("proposal offered %0d cycles after the go taken in core cycle %0d, expected %0d",
                         core_cycle - go_taken_cycle, go_taken_cycle, PROPOSAL_DELAY));
        end
        proposal_due = 0;
        proposals_offered++;
      end
      if (!model.proposal(expected)) begin
        fail($sformatf("proposal %s with no root enabled", edge_text(offered)));
      end else if (offered != expected) begin
        fail($sformatf("proposal %s, expected %s", edge_text(offered), edge_text(expected)));
      end
    end else if (held) begin
      fail("proposal withdrawn before esync_out_ready took it");
    end
    if (proposal_due != 0 && core_cycle >= proposal_due) begin
      if (model.run && !ctrl_write_busy) begin
        fail($sformatf("no proposal %0d cycles after the go taken in core cycle %0d", PROPOSAL_DELAY, go_taken_cycle));
      end
      proposal_due = 0;
    end
    if (proposal_taken) begin
      link_taken = 1;
      link_proposal = offered;
      last_activity = core_cycle;
    end
    if (go_taken) begin
      root_edge_t go = esync_in_edge;
      sched_edge started;
      started = model.start_edge(go);
      if (started == null || model.fault != "") fail($sformatf("at go %s: %s", edge_text(go), model.fault));
      records.push_back(started.record);
      times.push_back(go.stamp);
      link_taken = 0;
      gos_taken++;
      go_waits.push_back(core_cycle - go_valid_cycle);
      go_taken_cycle = core_cycle;
      if (model.run && model.any_enabled() && !ctrl_write_busy) proposal_due = core_cycle + PROPOSAL_DELAY;
      last_activity = core_cycle;
    end
    last_out_valid = esync_out_valid;
    last_out_ready = esync_out_ready;
    last_out_edge = offered;
  endtask

  // CORE DRIVERS
  task automatic drive_issue_ready(int k);
    bit ready = 0;
    case (ready_mode[k])
      READY_HIGH:   ready = 1;
      READY_RANDOM: ready = $urandom_range(99) < ready_percent[k];
      READY_UNTIL: begin
        if (model.lists[k].size() != 0) begin
          for (int i = 0; i < LANES; i++) begin
            if (model.lists[k][0].lane[i].size() > ready_until_remaining[k]) ready = 1;
          end
        end
        if (!ready) ready_mode[k] = READY_LOW;
      end
      default:      ready = 0;
    endcase
    issue_ready[k] <= ready;
  endtask

  function automatic bit [127:0] next_vector(int k);
    bit [127:0] vector = '1;
    if (vector_plan[k].size() != 0) return vector_plan[k].pop_front();
    case (vector_mode[k])
      VECTOR_FIXED: vector = vector_fixed[k];
      VECTOR_RANDOM: begin
        for (int g = 0; g < GROUPS; g++) vector[g] = $urandom_range(99) < vector_density[k];
      end
      default: vector = '1;
    endcase
    return vector;
  endfunction

  task automatic drive_enable(int k, bit taken);
    if (taken) begin
      vector_offered[k] = 0;
      vectors_taken[k]++;
      vector_countdown[k] = vector_delay_max[k] == 0 ? 0 : $urandom_range(vector_delay_max[k]);
      vector_waiting[k] = vector_after_go[k] >= 0;
    end
    if (!vector_offered[k]) begin
      // A late vector belongs to edge E and waits for go E to be driven.
      if (vector_waiting[k]) begin
        if (gos_driven > vectors_taken[k]) begin
          vector_waiting[k] = 0;
          vector_countdown[k] = vector_after_go[k];
        end
      end else if (vector_countdown[k] > 0) begin
        vector_countdown[k]--;
      end else begin
        enable_vector[k] <= next_vector(k);
        vector_offered[k] = 1;
      end
    end
    enable_valid[k] <= vector_offered[k];
  endtask

  function automatic root_edge_t changed_go(root_edge_t offer);
    root_edge_t go = offer;
    go_change_t change;
    if (go_changes.size() == 0) return go;
    change = go_changes.pop_front();
    case (change.kind)
      GO_SHIFT_TIME:    go.stamp = offer.stamp + change.shift;
      GO_FLIP_POLARITY: go.rising = !offer.rising;
      GO_OTHER_ROOT: begin
        go.root = change.root;
        go.rising = !model.phase[change.root];
      end
      default: ;
    endcase
    return go;
  endfunction

  task automatic drive_link(bit proposal_taken, bit go_taken);
    if (proposal_taken) begin
      if (link_budget > 0) link_budget--;
      link_go = changed_go(link_proposal);
      link_go_countdown = $urandom_range(link_go_delay_max, link_go_delay_min);
      link_go_driven = 0;
    end
    if (go_taken) link_go_driven = 0;
    if (link_taken && !link_go_driven) begin
      if (link_go_countdown > 0) begin
        link_go_countdown--;
      end else begin
        link_go_driven = 1;
        gos_driven++;
        go_valid_cycle = core_cycle;
      end
    end
    esync_in_valid <= link_go_driven;
    esync_in_edge <= link_go;
    esync_out_ready <= link_budget != 0 && $urandom_range(99) < link_ready_percent;
  endtask

  // CORE CLOCK PROCESS
  always @(posedge core_clk) begin
    bit vector_taken [SLICES];
    bit proposal_taken;
    bit go_taken;
    core_cycle++;
    for (int k = 0; k < SLICES; k++) vector_taken[k] = enable_valid[k] && enable_ready[k];
    proposal_taken = esync_out_valid && esync_out_ready;
    go_taken = esync_in_valid && esync_in_ready;
    if (core_hold) core_hold_step();
    if (!core_hold && !failed) begin
      for (int k = 0; k < SLICES; k++) watch_issue(k);
      for (int k = 0; k < SLICES; k++) begin
        if (vector_taken[k]) begin
          if (model.vectors[k].size() != 0) fail($sformatf("enable%0d took a vector while one was still held", k));
          model.vectors[k].push_back(enable_vector[k]);
        end
      end
      watch_link(proposal_taken, go_taken);
    end
    for (int k = 0; k < SLICES; k++) drive_issue_ready(k);
    // A vector taken in core reset is discarded and offered again.
    for (int k = 0; k < SLICES; k++) drive_enable(k, vector_taken[k] && !core_hold);
    drive_link(proposal_taken && !core_hold, go_taken && !core_hold);
  end

  // HCLK PROCESS
  // The outputs sampled at an edge are those after the previous edge, so the
  // quiet span is checked one edge late: from the 2nd edge after hresetn falls
  // to the 4th after it rises.
  always @(posedge hclk) begin
    hclk_cycle++;
    if (hclk_checks && quiet_expected && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hreadyout %b hresp %b after an hclk edge %s", hreadyout, hresp,
                     hresetn && edges_since_release != 0 ? $sformatf("%0d after hresetn rose", edges_since_release) : "in hclk reset"));
    end
    if (!hresetn) begin
      edges_since_release = 0;
      quiet_expected = 1;
      last_error_first = 0;
      hready_low = 0;
    end else begin
      edges_since_release++;
      quiet_expected = edges_since_release <= 3;
      if (hclk_checks) begin
        if (last_error_first && !(hreadyout && hresp)) fail("ERROR response did not end in its second cycle");
        if (!last_error_first && hreadyout && hresp) fail("ERROR response without its first cycle");
        if (!hreadyout) begin
          hready_low++;
          if (hready_low > HREADY_TIMEOUT) fail($sformatf("hreadyout low for %0d hclk cycles", HREADY_TIMEOUT));
        end else begin
          hready_low = 0;
        end
      end
      last_error_first = !hreadyout && hresp;
    end
  end

  // SEQUENCES
  // Kept in a class because Verilator inlines every module task at each of
  // its calls, which multiplied the bus tasks into one huge coroutine.
  class sched_sequences;

    // BUS TRANSFERS
    // A transfer sets its requests just after a rising edge of hclk, and the
    // falling-edge process puts them on the pins half a cycle later. Verilator
    // makes nonblocking writes in an initial block blocking, so driving at the
    // rising edge itself would race the slave's sampling.
    task automatic to_posedge();
      if (!(hclk === 1'b1 && $realtime == hclk_rise_time)) @(posedge hclk);
    endtask

    task automatic drive_idle(bit [31:0] data);
      bus.select = 0;
      bus.trans = HTRANS_IDLE;
      bus.address = 0;
      bus.write = 0;
      bus.size = 3'd2;
      bus.burst = 3'd0;
      bus.data = data;
    endtask

    // Core reset as the bridge may see it, from the fall of core_rst_n to two
    // core_clk and three hclk cycles after its rise.
    function automatic bit in_core_window(realtime when);
      if (when < core_fall_time) return 0;
      if (!core_rst_n || core_release_time < core_fall_time) return 1;
      return when <= core_release_time + 2 * core_period_ns + 3 * hclk_period_ns;
    endfunction

    // The bridge leaves its reset at the 3rd hclk edge after hresetn rises.
    // hresetn rises at a falling edge of hclk, so rising edge n after it
    // comes n - 1/2 periods later.
    function automatic int hclk_edges_since_release(realtime when);
      return int'((when - hclk_release_time) / hclk_period_ns + 0.5);
    endfunction

    function automatic bit before_hclk_release(realtime when);
      return hclk_release_time > 0 && when > hclk_release_time && hclk_edges_since_release(when) <= 3;
    endfunction

    task automatic ahb_transfer(input bit [31:0] address, input bit write, input bit [2:0] size,
                                input bit [31:0] data, output ahb_result_t result, input int start = START_NEXT);
      result.cut = 0;
      result.error = 0;
      result.ignored = 0;
      result.core_window = 0;
      result.start = 0;
      result.data = 0;
      result.cycles = 0;
      if (start == START_NEXT) begin
        to_posedge();
        if (!hresetn) begin
          result.cut = 1;
          @(posedge hclk);
          return;
        end
      end
      if (start == START_AT_RELEASE) begin
        if (core_rst_n) fail("transfer to follow the core reset placed after core_rst_n rose");
        hold_for_release = 1;
      end
      bus.select = 1;
      bus.address = address;
      bus.trans = HTRANS_NONSEQ;
      bus.write = write;
      bus.size = size;
      bus.burst = 3'd0;
      if (write && address == 0) ctrl_write_busy = 1;
      if (start == START_AT_RELEASE) @(posedge core_rst_n);
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          result.cut = 1;
          break;
        end
        if (hready) break;
      end
      result.start = $realtime;
      result.core_window = in_core_window(result.start);
      result.ignored = before_hclk_release(result.start);
      drive_idle(write ? data : 32'h0);
      if (result.cut) return;
      forever begin
        @(posedge hclk);
        result.cycles++;
        if (!hresetn) begin
          result.cut = 1;
          break;
        end
        if (hreadyout) begin
          result.error = hresp;
          result.data = hrdata;
          break;
        end
      end
      if (result.ignored && (result.error || result.cycles != 1)) begin
        fail($sformatf("transfer taken at hclk edge %0d after hresetn rose was not answered OKAY at once",
                       hclk_edges_since_release(result.start)));
      end
    endtask

    // The activity that the bench can vouch for while a transfer crosses.
    function automatic int bench_activity();
      if (core_hold || !core_rst_n || ctrl_write_busy) return -1;
      if (model.run) return 1;
      if (link_taken || esync_out_valid) return -1;
      for (int k = 0; k < SLICES; k++) begin
        if (model.lists[k].size() != 0) return -1;
      end
      if (core_cycle - last_activity < 30) return -1;
      return 0;
    endfunction

    // A transfer that ends with ERROR in the core reset window was not
    // performed, and one taken before the bridge left its hclk reset had no
    // effect, so neither reaches the model.
    task automatic access(input bit [31:0] address, input bit write, input bit [2:0] size, input bit [31:0] data,
                          input response_e expected, output ahb_result_t result, input int start = START_NEXT);
      ahb_transfer(address, write, size, data, result, start);
      if (result.cut) begin
        ctrl_write_busy = 0;
        return;
      end
      transfers_done++;
      if (expected == RESPONSE_OKAY && result.error && !result.core_window) begin
        fail($sformatf("%s %s size %0d ended with ERROR", write ? "write" : "read", hex(address), size));
      end
      if (expected == RESPONSE_ERROR && !result.error && !result.ignored) begin
        fail($sformatf("%s %s size %0d ended with OKAY, expected ERROR", write ? "write" : "read", hex(address), size));
      end
      if (result.error && !write && result.data != 0) begin
        fail($sformatf("read %s ended with ERROR and returned %s", hex(address), hex(result.data)));
      end
      if (!result.error && !result.ignored && write && size == 3'd2 && address[1:0] == 0) model.write(address, data);
      ctrl_write_busy = 0;
    endtask

    // The register tasks repeat a transfer that a reset left undone.
    function automatic bit undone(ahb_result_t result, response_e expected);
      return result.ignored || (result.error && result.core_window && expected != RESPONSE_ERROR);
    endfunction

    task automatic write_register(bit [31:0] address, bit [31:0] data);
      ahb_result_t result;
      response_e expected;
      do begin
        expected = model.expected_response(address, 3'd2, 1, bench_activity());
        access(address, 1, 3'd2, data, expected, result);
      end while (undone(result, expected));
    endtask

    task automatic write_expect(bit [31:0] address, bit [31:0] data, response_e expected);
      ahb_result_t result;
      do access(address, 1, 3'd2, data, expected, result);
      while (undone(result, expected));
    endtask

    // A read judged against the model, which also moves the capture registers.
    task automatic read_register(input bit [31:0] address, output bit [31:0] data);
      ahb_result_t result;
      response_e response;
      bit [31:0] expected;
      bit [31:0] known;
      do begin
        response = model.expected_response(address, 3'd2, 0, bench_activity());
        access(address, 0, 3'd2, 0, response, result);
      end while (undone(result, response));
      data = result.data;
      if (result.error) return;
      expected = model.read(address, known);
      if (((result.data ^ expected) & known) != 0) begin
        fail($sformatf("read %s returned %s, expected %s", hex(address), hex(result.data), hex(expected & known)));
      end
    endtask

    task automatic check_register(bit [31:0] address);
      bit [31:0] data;
      read_register(address, data);
    endtask

    task automatic read_expect(input bit [31:0] address, input response_e expected, output bit [31:0] data);
      ahb_result_t result;
      do access(address, 0, 3'd2, 0, expected, result);
      while (undone(result, expected));
      data = result.data;
    endtask

    task automatic write_table(bit [31:0] address, bit [31:0] data);
      bit [31:0] known;
      bit [31:0] stored = model.peek(address, known);
      bit [31:0] bits = model.writable_bits(model.decode(address));
      if ((known & bits) == bits && stored == (data & bits)) return;
      write_expect(address, data, RESPONSE_OKAY);
    endtask

    task automatic read_status(bit [31:0] expected, bit [31:0] known);
      bit [31:0] data;
      read_expect(32'h4, RESPONSE_OKAY, data);
      if (((data ^ expected) & known) != 0) begin
        fail($sformatf("STATUS read %s, expected %s under mask %s", hex(data), hex(expected), hex(known)));
      end
    endtask

    // CONFIGURATION
    task automatic configure_group(int slice, int group, int root, bit rise, bit fall,
                                   bit [15:0] children [4], bit [BLOCKS-1:0] mask);
      write_table(group_address(slice, group), {22'd0, fall, rise, 3'd0, 5'(root)});
      write_table(child_address(slice, group, 0), {children[1], children[0]});
      write_table(child_address(slice, group, 1), {children[3], children[2]});
      for (int w = 0; w < MASK_WORDS; w++) begin
        write_table(mask_address(slice, group, w), mask[32 * w +: 32]);
      end
    endtask

    task automatic configure_root(int root, bit enable, bit phase, bit [39:0] next, int low, int high);
      write_table(period_address(root, 0), low);
      write_table(period_address(root, 1), high);
      write_table(next_lo_address(root), next[31:0]);
      write_table(next_lo_address(root) + 4, {24'd0, next[39:32]});
      write_table(root_address(root), {30'd0, phase, enable});
    endtask

    task automatic enable_root(int root, bit enable);
      write_table(root_address(root), {30'd0, model.phase[root], enable});
    endtask

    task automatic set_time(bit [39:0] stamp);
      write_expect(32'h10, stamp[31:0], RESPONSE_OKAY);
      write_expect(32'h14, {24'd0, stamp[39:32]}, RESPONSE_OKAY);
      times.push_back(stamp);
    endtask

    function automatic bit [27:0] descriptor_for(int slice, int block);
      return {2'(slice), 8'(block), 18'($urandom)};
    endfunction

    task automatic fill_map(int slice, int first, int count);
      for (int b = first; b < first + count; b++) begin
        write_table(map_address(slice, b), {4'd0, descriptor_for(slice, b)});
      end
    endtask

    // WAITING
    task automatic wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_hclk(int cycles);
      repeat (cycles) @(posedge hclk);
    endtask

    function automatic bit lists_outstanding();
      for (int k = 0; k < SLICES; k++) begin
        if (model.lists[k].size() != 0) return 1;
      end
      return 0;
    endfunction

    task automatic wait_idle(string what);
      int quiet = 0;
      int waited = 0;
      while (quiet < 30) begin
        @(posedge core_clk);
        waited++;
        if (model.run || link_taken || esync_out_valid || lists_outstanding() || core_hold) quiet = 0;
        else quiet++;
        if (waited > IDLE_TIMEOUT) begin
          fail($sformatf("scheduler not idle %0d cycles after %s (lists outstanding %0d %0d %0d %0d, go awaited %0d)",
                         IDLE_TIMEOUT, what, model.lists[0].size(), model.lists[1].size(),
                         model.lists[2].size(), model.lists[3].size(), link_taken));
        end
      end
    endtask

    task automatic wait_gos(int target, string what);
      int waited = 0;
      while (gos_taken < target) begin
        @(posedge core_clk);
        waited++;
        if (waited > IDLE_TIMEOUT) fail($sformatf("only %0d of %0d gos taken during %s", gos_taken, target, what));
      end
    endtask

    task automatic start_scheduler();
      write_expect(32'h0, 32'h1, RESPONSE_OKAY);
    endtask

    task automatic stop_scheduler(string what);
      write_expect(32'h0, 32'h0, RESPONSE_OKAY);
      link_budget = -1;
      wait_idle(what);
    endtask

    // Runs the given number of edges, or one more when a proposal is already
    // on the port as the stop lands.
    task automatic run_edges(int count, string what);
      int target = gos_taken + count;
      link_budget = count;
      start_scheduler();
      wait_gos(target, what);
      stop_scheduler(what);
    endtask

    // TRACE CHECKS
    task automatic check_trace_entry(int entry);
      bit [31:0] low;
      bit [31:0] high;
      string reason;
      sched_record record = model.log[entry];
      read_register(trace_address(entry, 0), low);
      read_register(trace_address(entry, 1), high);
      if (record == null) return;
      if (!model.check_cycles(record, low[7:0], reason)) begin
        fail($sformatf("trace record %0d (%s, %0d picks): %s", record.number, edge_text(record.go), record.picks, reason));
      end
    endtask

    task automatic check_recent_trace(int count);
      int last = model.trace_count;
      int first = last - count;
      if (first < 0) first = 0;
      if (last - first > LOG_ENTRIES) first = last - LOG_ENTRIES;
      for (int n = first; n < last; n++) check_trace_entry(n % LOG_ENTRIES);
    endtask

    task automatic read_trace_cycles(input int number, output int cycles);
      bit [31:0] low;
      string reason;
      sched_record record = model.log[number % LOG_ENTRIES];
      read_register(trace_address(number % LOG_ENTRIES, 0), low);
      cycles = low[7:0];
      if (record != null && !model.check_cycles(record, cycles, reason)) begin
        fail($sformatf("trace record %0d (%s): %s", number, edge_text(record.go), reason));
      end
    endtask

    task automatic check_counters();
      check_register(32'h18);
      check_register(32'h1C);
      for (int s = 0; s < SLICES; s++) begin
        check_register(32'h20 + 8 * s);
        check_register(32'h24 + 8 * s);
      end
    endtask

    // RESETS

    // Each pulse holds its pin low for exactly the minimum number of rising
    // edges. A core pulse returns at the rise of core_rst_n, or just before it
    // when asked, so that the caller can place a transfer for the first hclk
    // edge after. An hclk pulse returns at the last hclk edge before hresetn
    // rises with the next falling edge.
    task automatic core_reset_pulse(bit before_release = 0);
      core_reset_request = 1;
      @(negedge core_rst_n);
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      core_reset_request = 0;
      if (!before_release) @(posedge core_rst_n);
    endtask

    task automatic hclk_reset_pulse();
      hclk_reset_request = 1;
      @(negedge hresetn);
      repeat (HCLK_RESET_CYCLES) @(posedge hclk);
      hclk_reset_request = 0;
    endtask

    task automatic timed_hclk_reset(realtime when);
      hclk_reset_due = when;
      @(negedge hresetn);
      repeat (HCLK_RESET_CYCLES) @(posedge hclk);
      hclk_reset_request = 0;
    endtask

    task automatic both_reset_pulse();
      core_reset_request = 1;
      hclk_reset_request = 1;
      fork
        begin
          @(negedge core_rst_n);
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          core_reset_request = 0;
        end
        begin
          @(negedge hresetn);
          repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        end
      join
      hclk_reset_request = 0;
    endtask

    task automatic reset_pulse(int kind, bit before_release = 0);
      case (kind)
        RESET_CORE: core_reset_pulse(before_release);
        RESET_HCLK: hclk_reset_pulse();
        default:    both_reset_pulse();
      endcase
    endtask

    task automatic wait_core_ready();
      int waited = 0;
      while (core_hold) begin
        @(posedge core_clk);
        waited++;
        if (waited > 200) fail("core reset window did not end");
      end
    endtask

    task automatic wait_core_window();
      while (in_core_window($realtime)) @(posedge hclk);
    endtask

    task automatic power_up();
      core_hold = 1;
      repeat (4) @(posedge hclk);
      hclk_checks = 1;
      repeat (HCLK_RESET_CYCLES + 4) @(posedge hclk);
      core_reset_request = 0;
      hclk_reset_request = 0;
      wait_core_ready();
      wait_core_window();
    endtask

    // RANDOM TRAFFIC
    int traffic_roots[$];
    int traffic_groups[SLICES][$];
    int traffic_blocks[SLICES][$];

    task automatic configure_traffic(int groups, int blocks, int roots, int match_percent, int child_percent);
      bit [39:0] now = model.current_time;
      traffic_roots.delete();
      for (int s = 0; s < SLICES; s++) begin
        bit used [BLOCKS];
        bit taken [GROUPS];
        traffic_groups[s].delete();
        traffic_blocks[s].delete();
        for (int b = 0; b < BLOCKS; b++) used[b] = 0;
        for (int g = 0; g < GROUPS; g++) taken[g] = 0;
        while (traffic_blocks[s].size() < blocks) begin
          int b = $urandom_range(BLOCKS - 1);
          if (!used[b]) begin
            used[b] = 1;
            traffic_blocks[s].push_back(b);
          end
        end
        while (traffic_groups[s].size() < groups) begin
          int g = $urandom_range(GROUPS - 1);
          if (!taken[g]) begin
            taken[g] = 1;
            traffic_groups[s].push_back(g);
          end
        end
        foreach (traffic_blocks[s][i]) begin
          write_table(map_address(s, traffic_blocks[s][i]), {4'd0, descriptor_for(s, traffic_blocks[s][i])});
        end
      end
      while (traffic_roots.size() < roots) begin
        int r = $urandom_range(ROOTS - 1);
        bit fresh = 1;
        foreach (traffic_roots[i]) if (traffic_roots[i] == r) fresh = 0;
        if (fresh) traffic_roots.push_back(r);
      end
      foreach (traffic_roots[i]) begin
        configure_root(traffic_roots[i], 1, $urandom_range(1), now + $urandom_range(60, 1),
                       $urandom_range(300, 10), $urandom_range(300, 10));
      end
      for (int s = 0; s < SLICES; s++) begin
        foreach (traffic_groups[s][i]) begin
          bit [15:0] children [4];
          bit [BLOCKS-1:0] mask = 0;
          bit matched = $urandom_range(99) < match_percent;
          int polarity = $urandom_range(3);
          int marks = $urandom_range(5, 1);
          for (int j = 0; j < 4; j++) begin
            children[j] = 16'($urandom) & 16'h7FFF;
            if ($urandom_range(99) < child_percent) begin
              int d = $urandom_range(1) ? s : $urandom_range(SLICES - 1);
              children[j] = (children[j] & 16'h7E00) | child_record(d, traffic_groups[d][$urandom_range(groups - 1)]);
            end
          end
          for (int m = 0; m < marks; m++) mask[traffic_blocks[s][$urandom_range(blocks - 1)]] = 1;
          configure_group(s, traffic_groups[s][i], matched ? traffic_roots[$urandom_range(roots - 1)] : 0,
                          matched && polarity != 2, matched && polarity != 1, children, mask);
        end
      end
    endtask

    // Groups lose their configuration in a core reset, the SRAM tables keep theirs.
    task automatic restore_traffic(bit [31:0] saved_groups [SLICES][GROUPS], int periods [ROOTS][2]);
      bit [39:0] now = 0;
      foreach (traffic_roots[i]) begin
        configure_root(traffic_roots[i], 1, $urandom_range(1), now + $urandom_range(60, 1),
                       periods[traffic_roots[i]][0], periods[traffic_roots[i]][1]);
      end
      for (int s = 0; s < SLICES; s++) begin
        foreach (traffic_groups[s][i]) begin
          write_table(group_address(s, traffic_groups[s][i]), saved_groups[s][traffic_groups[s][i]]);
        end
      end
    endtask

    task automatic save_traffic(output bit [31:0] saved_groups [SLICES][GROUPS], output int periods [ROOTS][2]);
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < GROUPS; g++) begin
          saved_groups[s][g] = {22'd0, model.group_fall[s][g], model.group_rise[s][g], 3'd0, model.group_root[s][g]};
        end
      end
      for (int r = 0; r < ROOTS; r++) begin
        periods[r][0] = model.period_low[r];
        periods[r][1] = model.period_high[r];
      end
    endtask

    task automatic random_traffic_settings(int stall_percent);
      for (int k = 0; k < SLICES; k++) begin
        ready_mode[k] = READY_RANDOM;
        ready_percent[k] = 100 - $urandom_range(stall_percent);
        vector_mode[k] = VECTOR_RANDOM;
        vector_density[k] = $urandom_range(95, 60);
        vector_delay_max[k] = $urandom_range(8);
      end
      link_ready_percent = $urandom_range(100, 50);
      link_go_delay_min = 0;
      link_go_delay_max = $urandom_range(6);
    endtask

    task automatic quiet_traffic_settings();
      for (int k = 0; k < SLICES; k++) begin
        ready_mode[k] = READY_HIGH;
        vector_mode[k] = VECTOR_ONES;
        vector_delay_max[k] = 0;
        vector_after_go[k] = -1;
        strict_rate[k] = 0;
      end
      link_ready_percent = 100;
      link_go_delay_min = 0;
      link_go_delay_max = 0;
    endtask

    // TEST: REGISTER MAP
    task automatic check_reset_values();
      check_register(32'h0);
      read_status(0, 32'hFFFF_FFFF);
      check_register(32'h8);
      check_register(32'h10);
      check_register(32'h14);
      check_counters();
      for (int r = 0; r < ROOTS; r++) begin
        check_register(next_lo_address(r));
        check_register(next_lo_address(r) + 4);
        check_register(root_address(r));
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < GROUPS; g++) check_register(group_address(s, g));
      end
    endtask

    bit [31:0] canaries[$];

    task automatic write_canary(bit [31:0] address, bit [31:0] data);
      write_expect(address, data, RESPONSE_OKAY);
      canaries.push_back(address);
    endtask

    task automatic check_canaries();
      foreach (canaries[i]) check_register(canaries[i]);
    endtask

    task automatic test_register_map();
      bit [31:0] data;
      ahb_result_t result;
      bit [31:0] unmapped[$];
      bit [31:0] targets[$];

      check_reset_values();

      // every register
      for (int r = 0; r < ROOTS; r++) begin
        write_canary(next_lo_address(r), $urandom);
        write_canary(next_lo_address(r) + 4, $urandom);
        write_canary(root_address(r), $urandom & 32'hFFFF_FFFC);
        write_canary(period_address(r, 0), $urandom);
        write_canary(period_address(r, 1), $urandom);
      end
      write_canary(32'h0, 32'hFFFF_FFFE);
      write_canary(32'h10, $urandom);
      write_canary(32'h14, $urandom);
      write_expect(32'h8, 32'hFFFF_FFFF, RESPONSE_OKAY);
      for (int s = 0; s < SLICES; s++) begin
        int groups[$] = '{0, 127, $urandom_range(126, 1)};
        int blocks[$] = '{0, 1, 2, 3, 255, $urandom_range(254, 4)};
        foreach (groups[i]) begin
          write_canary(group_address(s, groups[i]), $urandom);
          write_canary(child_address(s, groups[i], 0), $urandom);
          write_canary(child_address(s, groups[i], 1), $urandom);
          for (int w = 0; w < MASK_WORDS; w++) write_canary(mask_address(s, groups[i], w), $urandom);
        end
        foreach (blocks[i]) write_canary(map_address(s, blocks[i]), $urandom);
      end
      write_canary(group_address(1, 9), 32'hFFFF_FFFF);
      check_canaries();
      check_register(32'h10);
      check_register(32'h14);

      // each half-period written alone
      test_period_halves();
      check_canaries();

      // read-only registers ignore writes
      targets = '{32'h4, 32'h18, 32'h1C, 32'h20, 32'h24, 32'h38, 32'h3C, trace_address(0, 0), trace_address(77, 1)};
      foreach (targets[i]) write_register(targets[i], 32'hFFFF_FFFF);
      read_status(0, 32'hFFFF_FFFF);
      check_counters();

      // unmapped addresses
      unmapped = '{32'h0000_000C, 32'h0000_0040, 32'h0000_00FC, 32'h0000_010C, 32'h0000_02FC, 32'h0000_0300,
                   32'h0000_03FC, 32'h0000_0500, 32'h0000_07FC, 32'h0000_1000, 32'h0000_8000, 32'h0000_FFFC,
                   32'h0001_0200, 32'h0001_07FC, 32'h0001_0C00, 32'h0001_0FFC, 32'h0001_2400, 32'h0001_3FFC,
                   32'h0001_4200, 32'h0001_8C00, 32'h0001_E400, 32'h0001_FFFC, 32'h0002_0000, 32'h0002_1000,
                   32'h0004_2000, 32'h0010_0000, 32'h8000_0000, 32'hFFFF_FFFC, 32'h0003_0000, 32'h0002_0008};
      foreach (unmapped[i]) begin
        write_expect(unmapped[i], $urandom, RESPONSE_ERROR);
        read_expect(unmapped[i], RESPONSE_ERROR, data);
      end

      // sizes and alignment
      targets = '{32'h0, 32'h10, period_address(3, 0), group_address(2, 127), map_address(1, 9), mask_address(3, 0, 7)};
      foreach (targets[i]) begin
        for (int size = 0; size < 8; size++) begin
          if (size == 2) continue;
          access(targets[i], 1, 3'(size), $urandom, RESPONSE_ERROR, result);
          access(targets[i], 0, 3'(size), 0, RESPONSE_ERROR, result);
        end
        for (int offset = 1; offset < 4; offset++) begin
          access(targets[i] + offset, 1, 3'd2, $urandom, RESPONSE_ERROR, result);
          access(targets[i] + offset, 0, 3'd2, 0, RESPONSE_ERROR, result);
          access(targets[i] + offset, 1, 3'd0, $urandom, RESPONSE_ERROR, result);
        end
      end
      check_canaries();

      // transfer types and bursts
      test_transfer_types();
      check_canaries();

      // plain writes against read-modify-writes
      test_write_lengths();
      check_canaries();

      test_running_accesses();
      check_canaries();

      test_time_capture();
      check_recent_trace(24);
      check_counters();
    endtask

    // A root's two half-periods share one SRAM word, so a write of one half
    // must keep the other, in either order and when repeated.
    task automatic test_period_halves();
      int roots[$] = '{0, 31, $urandom_range(30, 1)};
      bit halves[$] = '{1, 1, 0, 0, 1};
      foreach (roots[i]) begin
        foreach (halves[j]) begin
          write_expect(period_address(roots[i], halves[j]), $urandom, RESPONSE_OKAY);
          check_register(period_address(roots[i], 0));
          check_register(period_address(roots[i], 1));
        end
      end
    endtask

    // write at a chosen phase of the two clocks
    task automatic timed_write(input bit [31:0] address, input bit [31:0] data, input realtime reference,
                               input int period_edges, input int phase, output int cycles);
      ahb_result_t result;
      to_posedge();
      repeat (2) @(posedge hclk);
      while (int'(($realtime - reference) / hclk_period_ns) % period_edges != phase) @(posedge hclk);
      access(address, 1, 3'd2, data, RESPONSE_OKAY, result);
      cycles = result.cycles;
    endtask

    // A GROUP or MAP write replaces its whole word, while a CHILD or MASK word
    // is narrower than its SRAM word and is written by a read-modify-write
    // through the staging register (implementation plan, Memories). So each plain write ends
    // in fewer hclk cycles than either read-modify-write started at the same
    // phase of the two clocks. The phase is matched because the crossing's
    // synchronizers alone move a transfer's end by up to a cycle of each clock.
    task automatic test_write_lengths();
      realtime reference;
      int period_edges = 0;
      int plain_longest = 0;
      int merged_shortest = 1000;

      // hclk edges after which both clocks return to the same phase
      for (int m = 1; m <= 64 && period_edges == 0; m++) begin
        real cycles = m * hclk_period_ns / core_period_ns;
        real error = (cycles - $floor(cycles + 0.5)) * core_period_ns;
        if (error < 0.0005 && error > -0.0005) period_edges = m;
      end
      if (period_edges == 0) begin
        $display("NOTE clocks of %0.3f and %0.3f ns share no phase within 64 hclk cycles, write lengths not compared",
                 core_period_ns, hclk_period_ns);
        return;
      end

      to_posedge();
      reference = $realtime;
      for (int s = 0; s < SLICES; s++) begin
        for (int phase = 0; phase < period_edges; phase++) begin
          int group = $urandom_range(GROUPS - 1);
          int plain [2];
          int merged [2];
          timed_write(group_address(s, group), $urandom, reference, period_edges, phase, plain[0]);
          timed_write(map_address(s, $urandom_range(BLOCKS - 1)), $urandom, reference, period_edges, phase, plain[1]);
          timed_write(child_address(s, group, $urandom_range(1)), $urandom, reference, period_edges, phase, merged[0]);
          timed_write(mask_address(s, group, $urandom_range(MASK_WORDS - 1)), $urandom, reference, period_edges, phase, merged[1]);
          foreach (plain[i]) begin
            foreach (merged[j]) begin
              if (plain[i] >= merged[j]) begin
                fail($sformatf("slice %0d %s write took %0d hclk cycles, %s write %0d at the same clock phase",
                               s, i == 0 ? "GROUP" : "MAP", plain[i], j == 0 ? "CHILD" : "MASK", merged[j]));
              end
            end
            if (plain[i] > plain_longest) plain_longest = plain[i];
          end
          foreach (merged[j]) if (merged[j] < merged_shortest) merged_shortest = merged[j];
        end
      end
      $display("NOTE plain table writes took %0d hclk cycles at most, read-modify-writes %0d at least, over %0d phases",
               plain_longest, merged_shortest, period_edges);
    endtask

    task automatic test_transfer_types();
      bit [31:0] burst_data [4];
      bit [31:0] address = map_address(2, 16);
      bit [1:0] phases [5];
      int beats [5];

      // IDLE and BUSY with the slave selected get OKAY in zero wait states
      for (int t = 0; t < 2; t++) begin
        to_posedge();
        bus.select = 1;
        bus.address = map_address(0, 3);
        bus.trans = t == 0 ? HTRANS_IDLE : HTRANS_BUSY;
        bus.write = 1;
        @(posedge hclk);
        drive_idle(32'hDEAD_BEEF);
        @(posedge hclk);
        if (!hreadyout || hresp) fail($sformatf("%s transfer not answered OKAY in zero wait states", t == 0 ? "IDLE" : "BUSY"));
      end

      // a transfer with hsel low is not taken
      to_posedge();
      bus.select = 0;
      bus.address = map_address(0, 3);
      bus.trans = HTRANS_NONSEQ;
      bus.write = 1;
      @(posedge hclk);
      drive_idle(32'h0BAD_F00D);
      @(posedge hclk);
      if (!hreadyout || hresp) fail("transfer with hsel low was answered");

      // pipelined INCR4 burst with a BUSY cycle, each beat taken as a single write
      for (int i = 0; i < 4; i++) burst_data[i] = $urandom & 32'h0FFF_FFFF;
      phases = '{HTRANS_NONSEQ, HTRANS_SEQ, HTRANS_BUSY, HTRANS_SEQ, HTRANS_SEQ};
      beats = '{0, 1, 2, 2, 3};
      to_posedge();
      for (int i = 0; i <= 5; i++) begin
        if (i < 5) begin
          bus.select = 1;
          bus.write = 1;
          bus.size = 3'd2;
          bus.burst = 3'b011;
          bus.trans = phases[i];
          bus.address = address + 4 * beats[i];
        end else begin
          bus.select = 0;
          bus.trans = HTRANS_IDLE;
          bus.burst = 3'd0;
        end
        if (i > 0 && phases[i - 1] != HTRANS_BUSY) bus.data = burst_data[beats[i - 1]];
        do @(posedge hclk); while (!hready);
        if (hresp) fail("burst beat ended with ERROR");
      end
      drive_idle(0);
      for (int i = 0; i < 4; i++) begin
        model.write(address + 4 * i, burst_data[i]);
        canaries.push_back(address + 4 * i);
      end
      transfers_done += 4;
    endtask

    task automatic test_running_accesses();
      bit [31:0] data;
      bit [31:0] tables[$];
      int first_count;

      // empty edges on root 7, with the groups written above unmatched again
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < GROUPS; g++) write_table(group_address(s, g), 0);
      end
      quiet_traffic_settings();
      link_go_delay_max = 3;
      link_ready_percent = 80;
      for (int r = 0; r < ROOTS; r++) enable_root(r, 0);
      configure_root(7, 1, 0, model.current_time + 10, 13, 17);
      start_scheduler();
      wait_gos(gos_taken + 4, "running accesses");

      // table accesses refused while running
      tables = '{next_lo_address(3), next_lo_address(3) + 4, root_address(3), period_address(3, 0), period_address(3, 1),
                 group_address(1, 5), child_address(2, 6, 1), mask_address(3, 7, 2), map_address(0, 8), map_address(2, 17)};
      foreach (tables[i]) begin
        write_expect(tables[i], $urandom, RESPONSE_ERROR);
        read_expect(tables[i], RESPONSE_ERROR, data);
      end
      write_expect(32'h10, $urandom, RESPONSE_ERROR);
      write_expect(32'h14, $urandom, RESPONSE_ERROR);
      read_status({30'd0, model.mismatch, 1'b1}, 32'h3);
      check_register(32'h0);

      // trace log and time while the log wraps
      while (model.trace_count < 270) begin
        wait_core(50);
      end
      for (int i = 0; i < 24; i++) begin
        check_running_trace_pair(i % 3 == 2);
        check_running_time_pair();
      end

      stop_scheduler("running accesses");
      read_status({30'd0, model.mismatch, 1'b0}, 32'hFFFF_FFFF);
      foreach (tables[i]) check_register(tables[i]);

      // TRACE_HI keeps the captured half while its entry is rewritten
      for (int i = 0; i < 2; i++) begin
        int count = model.trace_count;
        int entry = count % LOG_ENTRIES;
        check_register(trace_address(entry, 0));
        run_edges(1, "a trace entry rewritten between its halves");
        if (model.trace_count == count) fail("trace entry not rewritten between its halves");
        check_register(trace_address(entry, 1));
        check_register(trace_address(entry, 1));
      end
      check_register(32'h10);
      check_register(32'h14);
    endtask

    int trace_pairs = 0;
    int trace_pairs_rewritten = 0;

    // The HI read must come from the record whose LO was read, even when the
    // entry is rewritten between the two reads.
    task automatic check_running_trace_pair(bit other_between);
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] other;
      ahb_result_t result;
      int count = model.trace_count;
      int entry;
      int other_entry;
      sched_record source = null;
      string reason;

      if (count >= LOG_ENTRIES + 2) entry = count % LOG_ENTRIES;
      else if (count >= 2) entry = count - 2;
      else return;
      other_entry = (entry + LOG_ENTRIES - 1) % LOG_ENTRIES;
      if (count < LOG_ENTRIES + 2) other_entry = entry;

      ahb_transfer(trace_address(entry, 0), 0, 3'd2, 0, result);
      if (result.cut || result.error) fail("TRACE_LO read while running did not end with OKAY");
      low = result.data;
      if (other_between) begin
        ahb_transfer(trace_address(other_entry, 1), 0, 3'd2, 0, result);
        if (result.error) fail("TRACE_HI read while running ended with ERROR");
        other = result.data;
        if (!matches_high(other_entry, other, count)) fail($sformatf("TRACE_HI[%0d] read %s, no record of that entry", other_entry, hex(other)));
      end
      ahb_transfer(trace_address(entry, 1), 0, 3'd2, 0, result);
      if (result.error) fail("TRACE_HI read while running ended with ERROR");
      high = result.data;
      transfers_done += other_between ? 3 : 2;
      trace_pairs++;
      if (count >= LOG_ENTRIES + 2 && model.trace_count > count) trace_pairs_rewritten++;

      // Several records of one entry can share the low word's fields.
      foreach (records[i]) begin
        if (records[i].number >= count - LOG_ENTRIES && records[i].number % LOG_ENTRIES == entry &&
            records[i].fields()[31:8] == low[31:8]) begin
          if (source == null || records[i].fields()[63:32] == high) source = records[i];
        end
      end
      if (source == null) fail($sformatf("TRACE_LO[%0d] read %s, no record of that entry", entry, hex(low)));
      if (high != source.fields()[63:32]) begin
        fail($sformatf("TRACE_HI[%0d] read %s after TRACE_LO of record %0d, expected its captured %s",
                       entry, hex(high), source.number, hex(source.fields()[63:32])));
      end
      if (!model.check_cycles(source, low[7:0], reason)) fail($sformatf("trace record %0d: %s", source.number, reason));
      model.trace_capture_entry = -1;
    endtask

    function automatic bit matches_high(int entry, bit [31:0] high, int count);
      foreach (records[i]) begin
        if (records[i].number >= count - LOG_ENTRIES && records[i].number % LOG_ENTRIES == entry &&
            records[i].fields()[63:32] == high) return 1;
      end
      return 0;
    endfunction

    task automatic check_running_time_pair();
      ahb_result_t result;
      bit [39:0] stamp;
      bit found = 0;
      ahb_transfer(32'h10, 0, 3'd2, 0, result);
      if (result.error) fail("TIME_LO read while running ended with ERROR");
      stamp[31:0] = result.data;
      ahb_transfer(32'h14, 0, 3'd2, 0, result);
      if (result.error) fail("TIME_HI read while running ended with ERROR");
      stamp[39:32] = result.data[7:0];
      if (result.data[31:8] != 0) fail("TIME_HI unused bits not zero");
      transfers_done += 2;
      foreach (times[i]) if (times[i] == stamp) found = 1;
      if (!found) fail($sformatf("TIME read %010h while running, a time the scheduler never held", stamp));
      model.time_capture_known = 0;
    endtask

    task automatic test_time_capture();
      bit [39:0] start = 40'h12_FFFF_FF00;
      set_time(start);
      configure_root(7, 1, 0, start + 16, 64, 64);
      check_register(32'h10);
      run_edges(8, "time capture");
      if (model.current_time[39:32] != 8'h13) fail("time capture case did not cross into the next high word");
      check_register(32'h14);
      check_register(32'h10);
      check_register(32'h14);
    endtask

    // TEST: PROPOSAL ORDER AND GOS
    task automatic test_order();
      bit [39:0] base = 40'd1000;
      bit [31:0] data;

      quiet_traffic_settings();
      set_time(base);
      configure_root(3, 1, 0, base + 50, 40, 60);
      configure_root(5, 1, 1, base + 20, 30, 30);
      configure_root(9, 1, 0, base + 20, 25, 35);
      configure_root(17, 0, 0, base + 5, 11, 13);
      configure_root(30, 1, 0, base + 40'h100_0008, 100, 100);
      configure_root(0, 1, 1, base + 300, 7, 11);
      configure_root(31, 1, 0, base + 20, 9, 9);

      // fast link: each proposal follows its go by exactly 10 cycles
      run_edges(40, "ordering with a fast link");
      for (int r = 0; r < ROOTS; r++) begin
        check_register(next_lo_address(r));
        check_register(next_lo_address(r) + 4);
        check_register(root_address(r));
      end
      check_register(32'h10);

      // one half-period rewritten alone, so the other half of its word is kept
      write_table(period_address(31, 1), 12);
      write_table(period_address(9, 0), 21);
      run_edges(12, "half-periods rewritten alone");

      // slow link: proposals wait on the port
      link_ready_percent = 15;
      link_go_delay_min = 5;
      link_go_delay_max = 30;
      run_edges(12, "ordering with a slow link");
      link_ready_percent = 100;
      link_go_delay_min = 0;
      link_go_delay_max = 0;

      // two roots on either side of the 40-bit wrap
      for (int r = 0; r < ROOTS; r++) enable_root(r, 0);
      set_time(40'hFF_FFFF_FF38);
      configure_root(0, 1, 0, 40'hFF_FFFF_FF9C, 70, 90);
      configure_root(1, 1, 1, 40'd50, 40, 60);
      run_edges(12, "the 40-bit wrap");
      check_register(32'h10);
      check_register(32'h14);
      check_register(next_lo_address(0));
      check_register(next_lo_address(1));

      // a go later than proposed, then ten ordinary edges
      read_status(0, 32'h2);
      go_changes.push_back('{GO_SHIFT_TIME, 40'd37, 0});
      link_budget = 11;
      start_scheduler();
      wait_gos(gos_taken + 6, "a go with another time");
      read_status(32'h3, 32'h3);
      stop_scheduler("a go with another time");
      read_status(32'h2, 32'hFFFF_FFFF);
      write_expect(32'h8, 32'h1, RESPONSE_OKAY);
      read_status(0, 32'hFFFF_FFFF);

      // a go of the other polarity
      go_changes.push_back('{GO_FLIP_POLARITY, 0, 0});
      run_edges(11, "a go of the other polarity");
      read_status(32'h2, 32'hFFFF_FFFF);
      check_register(root_address(0));
      check_register(root_address(1));
      write_expect(32'h8, 32'h0, RESPONSE_OKAY);
      read_status(32'h2, 32'hFFFF_FFFF);
      write_expect(32'h8, 32'h1, RESPONSE_OKAY);
      read_status(0, 32'hFFFF_FFFF);

      // a go earlier than proposed
      go_changes.push_back('{GO_SHIFT_TIME, -40'd25, 0});
      run_edges(11, "a go earlier than proposed");
      read_status(32'h2, 32'h2);
      write_expect(32'h8, 32'h1, RESPONSE_OKAY);

      // a go for a disabled root
      configure_root(17, 0, 0, model.current_time + 5, 11, 13);
      go_changes.push_back('{GO_OTHER_ROOT, 0, 17});
      run_edges(6, "a go for a disabled root");
      check_register(root_address(17));
      check_register(next_lo_address(17));
      check_register(next_lo_address(17) + 4);
      read_status(32'h2, 32'hFFFF_FFFF);
      write_expect(32'h8, 32'h1, RESPONSE_OKAY);

      // stopping with a proposal on the port
      link_budget = 0;
      start_scheduler();
      for (int waited = 0; !esync_out_valid; waited++) begin
        @(posedge core_clk);
        if (waited > 200) fail("no proposal after CTRL.run was set");
      end
      write_expect(32'h0, 32'h0, RESPONSE_OKAY);
      wait_core(40);
      if (!esync_out_valid) fail("proposal withdrawn after CTRL.run was cleared");
      read_status(32'h1, 32'h1);
      link_budget = -1;
      wait_idle("stopping with a proposal on the port");
      wait_core(100);
      read_status(0, 32'hFFFF_FFFF);

      // nothing is offered with no root enabled
      for (int r = 0; r < ROOTS; r++) enable_root(r, 0);
      start_scheduler();
      wait_core(200);
      read_status(32'h1, 32'hFFFF_FFFF);
      write_expect(32'h0, 32'h0, RESPONSE_OKAY);
      wait_core(20);
      read_status(0, 32'hFFFF_FFFF);

      check_recent_trace(40);
      check_counters();
    endtask

    // TEST: CHILDREN
    function automatic bit [BLOCKS-1:0] blocks_of(int first, int second = -1);
      bit [BLOCKS-1:0] mask = 0;
      mask[first] = 1;
      if (second >= 0) mask[second] = 1;
      return mask;
    endfunction

    // A root of -1 leaves the group unmatched, so it can only be a child.
    task automatic group_with(int slice, int group, int root, bit [15:0] c0, bit [15:0] c1, bit [15:0] c2, bit [15:0] c3,
                              bit [BLOCKS-1:0] mask);
      bit [15:0] children [4];
      children[0] = c0;
      children[1] = c1;
      children[2] = c2;
      children[3] = c3;
      for (int b = 0; b < BLOCKS; b++) begin
        if (mask[b] && !model.map_known[slice][b]) write_table(map_address(slice, b), {4'd0, descriptor_for(slice, b)});
      end
      configure_group(slice, group, root < 0 ? 0 : root, root >= 0, root >= 0, children, mask);
    endtask

    task automatic run_scenario(int root, int edges, string what, output int first_record);
      for (int r = 0; r < ROOTS; r++) enable_root(r, r == root);
      first_record = model.trace_count;
      run_edges(edges, what);
    endtask

    task automatic check_scenario(int first_record, output int cycles);
      int value;
      cycles = -1;
      for (int n = first_record; n < model.trace_count; n++) begin
        read_trace_cycles(n, value);
        if (n == first_record) cycles = value;
      end
    endtask

    function automatic int picks_of(int number);
      return model.log[number % LOG_ENTRIES].picks;
    endfunction

    task automatic test_children();
      int first;
      int cycles;
      int chain_cycles [5];
      int cross_cycles [5];

      quiet_traffic_settings();
      link_go_delay_min = 100;
      link_go_delay_max = 110;
      for (int k = 0; k < SLICES; k++) strict_rate[k] = 1;
      vector_mode[0] = VECTOR_FIXED;
      vector_fixed[0] = '1;
      vector_fixed[0][71] = 0;
      vector_fixed[0][74] = 0;
      vector_mode[3] = VECTOR_FIXED;
      vector_fixed[3] = '1;
      vector_fixed[3][72] = 0;
      for (int r = 1; r <= 16; r++) configure_root(r, 0, 0, model.current_time + r, 20 + r, 30 + r);

      // local chain 10 -> 11 -> 12 -> 13 -> 14 in slice 1, entered at every link
      for (int i = 0; i < 5; i++) begin
        group_with(1, 10 + i, 5 - i, i < 4 ? child_record(1, 11 + i) : 16'h0, 0, 0, 0, blocks_of(4 * i + 1));
      end

      // chain across slices 0, 1, 3, 0, 3
      group_with(0, 20, 10, child_record(1, 21), 0, 0, 0, blocks_of(20));
      group_with(1, 21, 9, child_record(3, 22), 0, 0, 0, blocks_of(21));
      group_with(3, 22, 8, child_record(0, 23), 0, 0, 0, blocks_of(22));
      group_with(0, 23, 7, child_record(3, 24), 0, 0, 0, blocks_of(23));
      group_with(3, 24, 6, 0, 0, 0, 0, blocks_of(24, 25));

      // all 128 groups of slice 2
      for (int g = 0; g < GROUPS; g++) group_with(2, g, 11, 0, 0, 0, 0, blocks_of(2 * g, 2 * g + 1));

      // parents sharing a child one cycle apart, and two in the same cycle
      group_with(0, 30, 12, child_record(0, 35), 0, 0, 0, blocks_of(30));
      group_with(0, 31, 12, child_record(0, 35), 0, 0, 0, blocks_of(31));
      group_with(0, 35, -1, 0, 0, 0, 0, blocks_of(35, 30));
      group_with(1, 30, 12, child_record(0, 36), 0, 0, 0, blocks_of(32));
      group_with(3, 30, 12, child_record(0, 36), 0, 0, 0, blocks_of(33));
      group_with(0, 36, -1, 0, 0, 0, 0, blocks_of(36));

      // children already pending or already picked
      group_with(0, 50, 13, child_record(0, 53), 0, 0, 0, blocks_of(50));
      group_with(0, 51, 13, child_record(1, 57), 0, 0, 0, blocks_of(51));
      group_with(0, 52, 13, child_record(1, 57), 0, 0, 0, blocks_of(52));
      group_with(0, 53, 13, child_record(0, 50), child_record(1, 50), 0, 0, blocks_of(53));
      for (int g = 50; g <= 57; g++) group_with(1, g, 13, 0, 0, 0, 0, blocks_of(g));

      // a group that names itself, and loops
      group_with(1, 60, 14, child_record(1, 60), 0, 0, 0, blocks_of(60));
      group_with(1, 61, 14, child_record(3, 61), 0, 0, 0, blocks_of(61));
      group_with(3, 61, -1, child_record(1, 61), child_record(3, 61), 0, 0, blocks_of(61));
      group_with(1, 62, 14, child_record(1, 63), 0, 0, 0, blocks_of(62));
      group_with(1, 63, -1, child_record(1, 62), 0, 0, 0, blocks_of(63));

      // children with their enable bit clear
      group_with(0, 70, 15, child_record(0, 71), child_record(3, 72), child_record(0, 73), 0, blocks_of(70));
      group_with(0, 71, -1, 0, 0, 0, 0, blocks_of(71));
      group_with(3, 72, -1, 0, 0, 0, 0, blocks_of(72));
      group_with(0, 73, -1, 0, 0, 0, 0, blocks_of(73));
      group_with(0, 74, 15, 0, 0, 0, 0, blocks_of(74));

      // local chain
      for (int length = 0; length < 5; length++) begin
        run_scenario(1 + length, 2, "a local chain", first);
        check_scenario(first, chain_cycles[length]);
        if (picks_of(first) != length + 1) fail($sformatf("local chain of %0d links picked %0d", length, picks_of(first)));
        if (length > 0 && chain_cycles[length] - chain_cycles[length - 1] != 3) begin
          fail($sformatf("a local link added %0d cycles to the edge, expected 3", chain_cycles[length] - chain_cycles[length - 1]));
        end
      end
      $display("NOTE local chains of 0 to 4 links closed after %0d %0d %0d %0d %0d cycles",
               chain_cycles[0], chain_cycles[1], chain_cycles[2], chain_cycles[3], chain_cycles[4]);
      check_counters();

      // chain across slices
      for (int length = 0; length < 5; length++) begin
        run_scenario(6 + length, 2, "a chain across slices", first);
        check_scenario(first, cross_cycles[length]);
        if (picks_of(first) != length + 1) fail($sformatf("chain of %0d links across slices picked %0d", length, picks_of(first)));
        if (length > 0 && cross_cycles[length] - cross_cycles[length - 1] != 6) begin
          fail($sformatf("a link across slices added %0d cycles to the edge, expected 6", cross_cycles[length] - cross_cycles[length - 1]));
        end
      end
      $display("NOTE chains across slices of 0 to 4 links closed after %0d %0d %0d %0d %0d cycles",
               cross_cycles[0], cross_cycles[1], cross_cycles[2], cross_cycles[3], cross_cycles[4]);
      check_counters();

      // 128 picks in one slice, one per cycle
      run_scenario(11, 2, "128 groups in one slice", first);
      check_scenario(first, cycles);
      if (picks_of(first) != 128) fail($sformatf("edge of 128 groups picked %0d", picks_of(first)));
      if (cycles != chain_cycles[0] + 127) begin
        fail($sformatf("edge of 128 picks took %0d cycles, one pick took %0d", cycles, chain_cycles[0]));
      end
      $display("NOTE an edge of 128 picks in one slice closed after %0d cycles", cycles);
      check_counters();

      // requests that meet
      for (int root = 12; root <= 15; root++) begin
        run_scenario(root, 3, "children that meet", first);
        check_scenario(first, cycles);
        check_counters();
      end
      if (picks_of(model.trace_count - 1) != 2) fail("edge with children of clear enable bits picked other than 2 groups");

      test_lanes();
    endtask

    // TEST: ACTIVATION LANES
    // Groups 100 to 110 of slices 1 to 3 are parents on root 16. In rotation e, lane L of slice 0
    // carries group 12 * k + (L + e) mod 12 from parent 100 + k, so over twelve rotations every
    // lane reaches every group of slice 0 once, alone in its edge. In a second edge per rotation,
    // slices 1 and 3 send the same numbers to the leaves of slice 2 instead, and slice 0 must
    // ignore them on its lanes.
    function automatic int lane_target(int rotation, int parent, int lane);
      return 12 * parent + (lane + rotation) % 12;
    endfunction

    task automatic test_lanes();
      int first;
      int cycles;

      link_go_delay_min = 0;
      link_go_delay_max = 2;
      for (int k = 0; k < SLICES; k++) vector_mode[k] = VECTOR_ONES;
      for (int g = 0; g < GROUPS; g++) group_with(0, g, -1, 0, 0, 0, 0, blocks_of(g));

      for (int rotation = 0; rotation < 12; rotation++) begin
        for (int foreign = 0; foreign < 2; foreign++) begin
          for (int s = 1; s < SLICES; s++) begin
            for (int parent = 0; parent < 11; parent++) begin
              bit [15:0] children [4];
              for (int r = 0; r < 4; r++) begin
                int t = lane_target(rotation, parent, 4 * (s - 1) + r);
                children[r] = 0;
                if ((!foreign || s == 2) && t < GROUPS) children[r] = child_record(0, t);
                if (foreign && s != 2 && t < 100) children[r] = child_record(2, t);
              end
              group_with(s, 100 + parent, 16, children[0], children[1], children[2], children[3],
                         blocks_of(100 + parent));
            end
          end
          run_scenario(16, 1, foreign ? "lanes to slice 2" : "lanes to slice 0", first);
          check_scenario(first, cycles);
        end
      end
      check_counters();
    endtask

    // TEST: LATE VECTOR
    task automatic test_late_vector();
      int first;
      int cycles;
      bit [127:0] vector;

      quiet_traffic_settings();
      link_go_delay_max = 2;
      configure_root(0, 1, 0, model.current_time + 10, 50, 70);
      group_with(0, 0, 0, child_record(3, 5), 0, 0, 0, blocks_of(1, 2));
      group_with(0, 1, 0, 0, 0, 0, 0, blocks_of(3));
      group_with(3, 5, -1, 0, 0, 0, 0, blocks_of(9, 14));
      group_with(3, 6, 0, child_record(3, 5), 0, 0, 0, blocks_of(4));

      // Slice 3's bit 5 alternates and its vector comes 40 cycles after the go.
      // The first two edges still use vectors taken before the plan.
      for (int n = 0; n < 12; n++) begin
        vector = '1;
        vector[5] = n % 2;
        vector[6] = n % 3 == 0;
        vector_plan[3].push_back(vector);
      end
      vector_after_go[3] = 40;
      go_waits.delete();
      first = model.trace_count;
      run_edges(10, "late vectors");
      foreach (go_waits[i]) begin
        if (i >= 2 && go_waits[i] < 40) fail($sformatf("go %0d taken %0d cycles after it was driven, before slice 3's vector", i, go_waits[i]));
      end
      vector_after_go[3] = -1;
      vector_plan[3].delete();
      for (int n = first; n < model.trace_count; n++) read_trace_cycles(n, cycles);
      check_counters();
    endtask

    // TEST: DRAINING
    task automatic test_drain();
      bit [BLOCKS-1:0] full = '1;
      int target;
      bit [31:0] data;
      int waited;

      quiet_traffic_settings();
      configure_root(0, 1, 0, model.current_time + 10, 50, 70);
      group_with(0, 0, 0, 0, 0, 0, 0, full);
      group_with(0, 1, 0, 0, 0, 0, 0, blocks_of(5, 200));
      group_with(1, 0, 0, 0, 0, 0, 0, blocks_of(1, 2));
      for (int k = 1; k < SLICES; k++) begin
        ready_mode[k] = READY_RANDOM;
        ready_percent[k] = 70;
      end

      // slice 0 holds its list while gos arrive
      ready_mode[0] = READY_LOW;
      start_scheduler();
      wait_gos(2, "a held list");
      waited = 0;
      while (!link_taken) begin
        @(posedge core_clk);
        if (++waited > 200) fail("third proposal not offered while slice 0 held its list");
      end
      wait_core(300);
      if (gos_taken != 2) fail($sformatf("%0d gos taken while slice 0 held a list of 256 blocks", gos_taken));
      write_expect(32'h0, 32'h0, RESPONSE_OKAY);
      read_status(32'h15, 32'hFFFF_FFFF);
      write_expect(map_address(0, 7), $urandom, RESPONSE_ERROR);
      read_expect(map_address(0, 7), RESPONSE_ERROR, data);

      // let lists one and two through, then hold the third
      ready_mode[0] = READY_HIGH;
      waited = 0;
      while (lists_issued[0] < 2) begin
        @(posedge core_clk);
        if (++waited > 5000) fail("held lists did not drain");
      end
      ready_mode[0] = READY_LOW;
      wait_gos(3, "the third go");
      wait_core(200);
      if (model.lists[0].size() != 1) fail("third list not the only one outstanding in slice 0");
      read_status(32'h11, 32'hFFFF_FFFF);
      write_expect(map_address(0, 9), $urandom, RESPONSE_ERROR);
      write_expect(map_address(0, 255), $urandom, RESPONSE_ERROR);
      read_status(32'h11, 32'hFFFF_FFFF);

      // release until the queue can hold the rest, then hold again
      ready_until_remaining[0] = 8;
      ready_mode[0] = READY_UNTIL;
      waited = 0;
      while (ready_mode[0] != READY_LOW) begin
        @(posedge core_clk);
        if (++waited > 2000) fail("list did not drain to the queue depth");
      end
      wait_core(30);
      read_status(32'h0, 32'hFFFF_FFFF);
      write_expect(map_address(0, 255), {4'd0, descriptor_for(0, 255)}, RESPONSE_OKAY);
      write_expect(map_address(0, 252), {4'd0, descriptor_for(0, 252)}, RESPONSE_OKAY);
      check_register(map_address(0, 255));
      ready_mode[0] = READY_HIGH;
      wait_idle("the third list");

      // the next list carries the new descriptors
      run_edges(1, "an edge after the map write");

      // lists of every block in all four slices
      configure_root(1, 1, 0, model.current_time + 10, 40, 40);
      for (int k = 0; k < SLICES; k++) group_with(k, 2, 1, 0, 0, 0, 0, full);
      for (int r = 0; r < ROOTS; r++) enable_root(r, r == 1);
      for (int k = 0; k < SLICES; k++) begin
        ready_mode[k] = READY_RANDOM;
        ready_percent[k] = 60 + 10 * k;
      end
      run_edges(3, "full lists");

      // Slice 3 holds its open list's last beats while the next list closes behind it: the
      // closed list's scan must wait until the open list's last beat is taken.
      ready_mode[3] = READY_LOW;
      target = gos_taken + 2;
      link_budget = 2;
      start_scheduler();
      waited = 0;
      while (model.lists[3].size() == 0) begin
        @(posedge core_clk);
        if (++waited > IDLE_TIMEOUT) fail("no list in slice 3 after the scheduler started");
      end
      ready_until_remaining[3] = 1;
      ready_mode[3] = READY_UNTIL;
      wait_gos(target, "slice 3 holding a list's last beats");
      waited = 0;
      while (model.lists[3].size() < 2 || ready_mode[3] != READY_LOW) begin
        @(posedge core_clk);
        if (++waited > IDLE_TIMEOUT) fail("slice 3 did not hold its first list's last beats behind a second list");
      end
      wait_core(100);
      ready_mode[3] = READY_HIGH;
      stop_scheduler("slice 3 holding a list's last beats");
      check_recent_trace(8);
      check_counters();

      test_close_window();
    endtask

    // TEST: TABLE ACCESS AT THE CLOSE
    // Group 3 of every slice lists its blocks on the rising edges of root 0.
    // Lane 0 gets more blocks than its queue holds, so that held issue ports
    // keep every closed list from finishing its map reads.
    int close_blocks [SLICES][$];

    task automatic configure_close_edges();
      bit [15:0] children [4] = '{default: 16'h0};
      for (int r = 0; r < ROOTS; r++) enable_root(r, 0);
      configure_root(0, 1, 0, model.current_time + 10, 30, 30);
      for (int s = 0; s < SLICES; s++) begin
        bit [BLOCKS-1:0] mask = 0;
        int lane_zero = $urandom_range(12, 10);
        int count = $urandom_range(40, 20);
        while (lane_zero > 0) begin
          int b = 4 * $urandom_range(BLOCKS / 4 - 1);
          if (!mask[b]) lane_zero--;
          mask[b] = 1;
        end
        while ($countones(mask) < count) mask[$urandom_range(BLOCKS - 1)] = 1;
        close_blocks[s].delete();
        for (int b = 0; b < BLOCKS; b++) begin
          if (mask[b]) begin
            close_blocks[s].push_back(b);
            write_table(map_address(s, b), {4'd0, descriptor_for(s, b)});
          end
        end
        for (int g = 0; g < GROUPS; g++) begin
          if (g != 3) write_table(group_address(s, g), 0);
        end
        configure_group(s, 3, 0, 1, 0, children, mask);
      end
    endtask

    // One stop with the proposal held on the port. Its edge then runs alone
    // and closes while the master retries table writes to groups that no
    // edge uses, or reads STATUS with the issue ports held.
    task automatic stop_at_close(bit hold_issue, inout int refused);
      ahb_result_t result;
      bit [31:0] data;
      int gos = gos_taken;
      int waited = 0;

      write_table(root_address(0), 32'h1);
      link_budget = 0;
      start_scheduler();
      while (!esync_out_valid) begin
        @(posedge core_clk);
        if (++waited > 200) fail("no proposal after CTRL.run was set");
      end
      if (hold_issue) begin
        for (int k = 0; k < SLICES; k++) ready_mode[k] = READY_LOW;
      end
      write_expect(32'h0, 32'h0, RESPONSE_OKAY);
      link_go_delay_min = $urandom_range(19);
      link_go_delay_max = link_go_delay_min;
      link_budget = 1;

      if (hold_issue) begin
        do begin
          read_expect(32'h4, RESPONSE_OKAY, data);
          if (!data[0]) fail($sformatf("STATUS read %s while the edge of a held proposal ran and closed", hex(data)));
        end while (gos_taken == gos || core_cycle < go_taken_cycle + 40);
        if (data[7:4] != 4'hF) fail($sformatf("STATUS read %s with every slice's list held", hex(data)));
        for (int k = 0; k < SLICES; k++) ready_mode[k] = READY_HIGH;
      end else begin
        int slice = $urandom_range(SLICES - 1);
        int group = $urandom_range(119, 100);
        bit [31:0] address = $urandom_range(1) ? mask_address(slice, group, $urandom_range(MASK_WORDS - 1))
                                               : child_address(slice, group, $urandom_range(1));
        bit [31:0] value = $urandom;
        do begin
          access(address, 1, 3'd2, value, RESPONSE_EITHER, result);
          if (result.error) refused++;
        end while (result.error);
        if (gos_taken == gos) fail("table write taken while the go of a held proposal was awaited");
      end
      wait_idle("a stop with a held proposal");
    endtask

    task automatic test_close_window();
      int refused = 0;
      int stops = 48;
      quiet_traffic_settings();
      configure_close_edges();
      for (int stop = 0; stop < stops; stop++) stop_at_close(stop % 3 == 2, refused);
      for (int s = 0; s < SLICES; s++) begin
        foreach (close_blocks[s][i]) check_register(map_address(s, close_blocks[s][i]));
      end
      link_go_delay_min = 0;
      link_go_delay_max = 0;
      $display("NOTE %0d stops at a held proposal, %0d table writes refused around the close", stops, refused);
    endtask

    // TEST: RESETS
    bit [31:0] reset_saved_groups [SLICES][GROUPS];
    int        reset_saved_periods [ROOTS][2];
    bit        bus_stop = 0;
    int        transfer_cycles = 0;

    // outcomes seen in the sweep
    int        cut_writes = 0;
    int        cut_writes_read = 0;
    int        cut_writes_other = 0;
    int        window_errors = 0;
    int        window_performed = 0;
    int        late_releases = 0;

    // Reads and harmless writes on the bus while traffic runs into a reset.
    task automatic bus_traffic();
      ahb_result_t result;
      while (!bus_stop) begin
        int s = $urandom_range(SLICES - 1);
        int pick = $urandom_range(3);
        int block = traffic_blocks[s][0];
        bit [31:0] address;
        case (pick)
          0: address = 32'h4;
          1: address = map_address(s, block);
          2: address = 32'h20 + 8 * s;
          default: address = 32'h8;
        endcase
        ahb_transfer(address, pick == 3, 3'd2, 0, result);
        if (!result.cut && !result.ignored) begin
          transfers_done++;
          if (result.error && result.data != 0) fail("transfer ended with ERROR and returned data");
          if (!result.error && pick == 1 && result.data != {4'd0, model.map[s][block]}) begin
            fail($sformatf("MAP read across a reset returned %s", hex(result.data)));
          end
        end
      end
    endtask

    // The log keeps its entries through a core reset.
    task automatic check_kept_trace(int count);
      int entries[$];
      for (int e = 0; e < LOG_ENTRIES; e++) begin
        if (model.log[e] != null) entries.push_back(e);
      end
      entries.shuffle();
      for (int i = 0; i < count && i < entries.size(); i++) check_trace_entry(entries[i]);
    endtask

    task automatic traffic_reset(int kind, int round);
      int run_cycles = $urandom_range(900, 150);
      random_traffic_settings(60);
      if (round == 0) begin
        for (int k = 0; k < SLICES; k++) ready_mode[k] = READY_LOW;
      end
      start_scheduler();
      bus_stop = 0;
      fork
        bus_traffic();
        begin
          wait_core(run_cycles);
          #(core_period_ns * (0.2 + 0.05 * $urandom_range(10)));
          reset_pulse(kind);
          bus_stop = 1;
        end
      join
      for (int k = 0; k < SLICES; k++) ready_mode[k] = READY_RANDOM;
      if (kind != RESET_HCLK) begin
        // group configuration cleared
        for (int s = 0; s < SLICES; s++) begin
          foreach (traffic_groups[s][i]) check_register(group_address(s, traffic_groups[s][i]));
        end
        restore_traffic(reset_saved_groups, reset_saved_periods);
        check_counters();
        read_status(0, 32'hFFFF_FFFF);
        check_kept_trace(4);
        start_scheduler();
      end else begin
        read_status(32'h1, 32'h1);
      end
      wait_gos(gos_taken + 20, "traffic after a reset");
      stop_scheduler("traffic after a reset");
      check_recent_trace(8);
      check_counters();
    endtask

    // Writes at the 1st to 3rd hclk edges after hresetn rises, which must
    // have no effect: CTRL.run at the 1st, a new canary word at the 2nd and
    // another current time at the 3rd.
    task automatic ignored_transfers(bit [2:0] which, bit [31:0] canary);
      bit [31:0] targets [3] = '{32'h0, canary, 32'h10};
      bit [31:0] values [3] = '{32'h1, 32'h0ACE_0000 ^ $urandom, ~model.current_time[31:0]};
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        bus.select = which[edge_number - 1];
        bus.trans = which[edge_number - 1] ? HTRANS_NONSEQ : HTRANS_IDLE;
        bus.address = targets[edge_number - 1];
        bus.write = 1;
        bus.size = 3'd2;
        bus.burst = 3'd0;
        @(posedge hclk);
        bus.data = values[edge_number - 1];
      end
    endtask

    // The value of a word whose write a reset cut off. An hclk reset performs
    // the write whole or not at all, a core reset may leave any value.
    task automatic settle_cut_write(int block, bit [31:0] value, bit [31:0] previous, bit [31:0] written,
                                    bit core_hit, inout bit unsettled);
      bit [31:0] target = map_address(3, block);
      if (!unsettled) begin
        if (value != {4'd0, model.map[3][block]}) begin
          fail($sformatf("read after a reset returned %s, expected %s", hex(value), hex({4'd0, model.map[3][block]})));
        end
        return;
      end
      cut_writes_read++;
      if (value != previous && value != written) begin
        if (!core_hit) fail($sformatf("write cut by a reset left %s, neither %s nor %s", hex(value), hex(previous), hex(written)));
        cut_writes_other++;
      end
      model.write(target, value);
      unsettled = 0;
    endtask

    // One step of the sweep: a transfer with a reset falling in a chosen hclk
    // cycle of it, then the transfer in the first cycle after the reset, a
    // read once the core reset window is over, and the read-backs.
    task automatic sweep_step(int kind, int offset, bit write, bit odd, bit first_write);
      int target_block = traffic_blocks[3][$urandom_range(traffic_blocks[3].size() - 1)];
      int canary_block = traffic_blocks[2][$urandom_range(traffic_blocks[2].size() - 1)];
      bit [31:0] target = map_address(3, target_block);
      bit [31:0] canary = map_address(2, canary_block);
      bit [31:0] previous = {4'd0, model.map[3][target_block]};
      bit [31:0] written = {4'd0, descriptor_for(3, target_block)};
      bit [31:0] replaced = {4'd0, descriptor_for(3, target_block)};
      bit [31:0] time_word = 32'h5A00_0000 | (offset << 8) | transfers_done[7:0];
      ahb_result_t result;
      ahb_result_t first;
      ahb_result_t later;
      bit core_hit = kind != RESET_HCLK;
      bit unsettled;
      int start = START_NOW;

      // earlier transfers, ending with a write that a replay would show
      if ((transfers_done % 2 == 1) == odd) write_expect(canary, {4'd0, descriptor_for(2, canary_block)}, RESPONSE_OKAY);
      write_expect(canary, {4'd0, descriptor_for(2, canary_block)}, RESPONSE_OKAY);
      write_expect(32'h10, time_word, RESPONSE_OKAY);

      to_posedge();
      fork
        ahb_transfer(target, write, 3'd2, written, result);
        begin
          repeat (offset) @(posedge hclk);
          #(hclk_period_ns * 0.3);
          reset_pulse(kind, 1);
        end
      join
      if (!result.cut) transfers_done++;

      // what the transfer itself may have done
      if (!result.cut && !result.error) begin
        if (write) model.write(target, written);
        else if (result.data != previous) fail($sformatf("read across a reset returned %s, expected %s", hex(result.data), hex(previous)));
      end
      if (result.error && !write && result.data != 0) fail("read ended with ERROR and returned data");
      if (result.error && !core_hit) fail("transfer cut by an hclk reset alone ended with ERROR");
      unsettled = write && (result.cut || result.error);
      if (unsettled) cut_writes++;

      // the first cycle after the reset
      if (kind == RESET_CORE && !core_rst_n) start = START_AT_RELEASE;
      else if (kind == RESET_CORE) late_releases++;
      else ignored_transfers(3'(offset + 4 * odd), canary);
      if (first_write) begin
        access(target, 1, 3'd2, replaced, RESPONSE_OKAY, first, start);
        if (!first.error) unsettled = 0;
      end else begin
        access(target, 0, 3'd2, 0, RESPONSE_OKAY, first, start);
        if (!first.error) settle_cut_write(target_block, first.data, previous, written, core_hit, unsettled);
      end
      if (kind == RESET_CORE && start == START_AT_RELEASE && first.start - core_release_time > hclk_period_ns) begin
        fail("first transfer after the core reset not placed at the first hclk edge");
      end
      if (kind != RESET_CORE && hclk_edges_since_release(first.start) != 4) begin
        fail($sformatf("first transfer after the hclk reset placed at edge %0d", hclk_edges_since_release(first.start)));
      end
      if (first.core_window && first.error) window_errors++;
      if (first.core_window && !first.error) window_performed++;
      if (!first.error && first.cycles > ARM_CYCLES + transfer_cycles) begin
        fail($sformatf("first transfer after a reset waited %0d hclk cycles", first.cycles));
      end

      // reads through the rest of the window
      while (in_core_window($realtime)) begin
        access(target, 0, 3'd2, 0, RESPONSE_OKAY, later, START_NOW);
        if (later.core_window && later.error) window_errors++;
        if (later.core_window && !later.error) window_performed++;
        if (!later.error) settle_cut_write(target_block, later.data, previous, written, core_hit, unsettled);
      end

      // after the window every transfer is performed
      wait_core_window();
      access(target, 0, 3'd2, 0, RESPONSE_OKAY, later);
      settle_cut_write(target_block, later.data, previous, written, core_hit, unsettled);

      // nothing replayed or performed late
      check_register(32'h10);
      check_register(canary);
      check_register(target);
      check_register(32'h0);
      check_register(target);
    endtask

    task automatic measure_transfer(output int cycles);
      ahb_result_t result;
      int block = traffic_blocks[3][0];
      access(map_address(3, block), 1, 3'd2, {4'd0, descriptor_for(3, block)}, RESPONSE_OKAY, result);
      cycles = result.cycles;
      access(map_address(3, block), 0, 3'd2, 0, RESPONSE_OKAY, result);
      if (result.cycles > cycles) cycles = result.cycles;
    endtask

    // A transfer that starts while the core is held in reset ends with ERROR
    // and is never performed.
    task automatic transfer_during_core_reset();
      ahb_result_t result;
      int block = traffic_blocks[3][1];
      bit [31:0] target = map_address(3, block);
      write_expect(target, {4'd0, descriptor_for(3, block)}, RESPONSE_OKAY);
      #(hclk_period_ns * 0.3);
      fork
        core_reset_pulse();
        begin
          @(negedge core_rst_n);
          wait_hclk(6);
          access(target, 1, 3'd2, {4'd0, descriptor_for(3, block)}, RESPONSE_ERROR, result);
        end
      join
      wait_core_ready();
      check_register(target);
      wait_hclk(60);
      check_register(target);
    endtask

    // No transfer is taken while hresetn is low, though the master drives one.
    task automatic transfer_during_hclk_reset();
      int block = traffic_blocks[3][2];
      bit [31:0] target = map_address(3, block);
      write_expect(target, {4'd0, descriptor_for(3, block)}, RESPONSE_OKAY);
      fork
        hclk_reset_pulse();
        begin
          @(negedge hresetn);
          wait_hclk(5);
          bus.select = 1;
          bus.address = target;
          bus.trans = HTRANS_NONSEQ;
          bus.write = 1;
          bus.size = 3'd2;
          @(posedge hclk);
          drive_idle(32'h0123_4567);
        end
      join
      wait_hclk(60);
      check_register(target);
    endtask

    // hresetn falls at 50 ps steps from 2.0 to 16.0 ns after the address
    // phase of a TIME_LO write, which spans its crossing to the core and the
    // acknowledge's return. The write must be performed whole or not at all.
    // A write performed twice shows only inside, to the request check in
    // sched_top, which the gate netlists do not have.
    task automatic crossing_reset_sweep();
      ahb_result_t result;
      bit [31:0] known;
      int performed = 0;
      int steps = 281;
      for (int step = 0; step < steps; step++) begin
        realtime after = 2.0 + 0.05 * step;
        bit [31:0] previous = model.current_time[31:0];
        bit [31:0] written = {4'hC, 12'(step), 16'($urandom)};
        to_posedge();
        fork
          ahb_transfer(32'h10, 1, 3'd2, written, result);
          timed_hclk_reset($realtime + hclk_period_ns + after);
        join
        if (!result.cut) begin
          transfers_done++;
          if (result.error) fail("TIME_LO write before an hclk reset ended with ERROR");
        end
        wait_hclk(3);
        access(32'h10, 0, 3'd2, 0, RESPONSE_OKAY, result);
        if (result.data != previous && result.data != written) begin
          fail($sformatf("TIME_LO read %s after an hclk reset %0.2f ns into the write of %s over %s",
                         hex(result.data), after, hex(written), hex(previous)));
        end
        if (result.data == written) performed++;
        model.write(32'h10, result.data);
        void'(model.read(32'h10, known));
      end
      $display("NOTE hclk reset at %0d instants across a write's crossing: %0d performed, %0d not",
               steps, performed, steps - performed);
    endtask

    task automatic test_resets(int kind);
      int length;
      int steps = 0;

      configure_traffic(10, 24, 3, 80, 40);
      save_traffic(reset_saved_groups, reset_saved_periods);
      for (int round = 0; round < 3; round++) traffic_reset(kind, round);

      quiet_traffic_settings();
      measure_transfer(length);
      transfer_cycles = length;
      $display("NOTE a transfer takes %0d hclk cycles after its address phase", length);
      for (int offset = 0; offset <= length + 2; offset++) begin
        for (int variant = 0; variant < 4; variant++) begin
          sweep_step(kind, offset, variant[0], variant[1], (offset + variant) % 2 == 0);
          steps++;
        end
      end
      if (kind != RESET_HCLK) transfer_during_core_reset();
      if (kind != RESET_CORE) transfer_during_hclk_reset();
      if (kind == RESET_HCLK) crossing_reset_sweep();
      $display("NOTE %0d reset steps across a transfer, %0d writes cut, %0d read back, %0d with neither old nor new value",
               steps, cut_writes, cut_writes_read, cut_writes_other);
      if (kind == RESET_CORE) begin
        $display("NOTE transfers in the core reset window: %0d ERROR, %0d performed, %0d first ones placed late",
                 window_errors, window_performed, late_releases);
      end
    endtask

    // TEST: EVERY GROUP AND ROOT
    // Every group of every slice gets a root, a polarity and random children,
    // and every root is enabled. The masks are left unwritten to keep the
    // configuration short, so the lists of these edges are not compared.
    task automatic test_groups();
      bit [39:0] now = model.current_time;
      int busy_roots[$];
      int first;
      int edges = 120;

      quiet_traffic_settings();
      model.masks_optional = 1;
      while (busy_roots.size() < 4) begin
        int r = $urandom_range(ROOTS - 1);
        if (!(r inside {busy_roots})) busy_roots.push_back(r);
      end
      for (int r = 0; r < ROOTS; r++) begin
        if (r inside {busy_roots}) configure_root(r, 1, $urandom_range(1), now + $urandom_range(8, 1), $urandom_range(8, 4), $urandom_range(8, 4));
        else configure_root(r, 1, $urandom_range(1), now + $urandom_range(40, 1), $urandom_range(20, 12), $urandom_range(20, 12));
      end

      for (int k = 0; k < SLICES; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          bit [15:0] children [4];
          int polarity = $urandom_range(3);
          bit rise = polarity == 0 || polarity == 1;
          bit fall = polarity == 0 || polarity == 2;
          int root = busy_roots[$urandom_range(busy_roots.size() - 1)];
          for (int j = 0; j < 4; j++) begin
            children[j] = 16'($urandom) & 16'h7FFF;
            if ($urandom_range(1)) children[j] = (children[j] & 16'h7E00) | child_record($urandom_range(SLICES - 1), $urandom_range(GROUPS - 1));
          end
          write_table(group_address(k, g), {22'd0, fall, rise, 3'd0, 5'(root)});
          write_table(child_address(k, g, 0), {children[1], children[0]});
          write_table(child_address(k, g, 1), {children[3], children[2]});
        end
        vector_mode[k] = VECTOR_RANDOM;
        vector_density[k] = $urandom_range(90, 40);
      end

      first = model.trace_count;
      run_edges(edges, "every group and root");
      check_recent_trace(edges);
      check_counters();
      for (int r = 0; r < ROOTS; r++) begin
        int gos = 0;
        foreach (records[i]) if (records[i].number >= first && records[i].go.root == r) gos++;
        if (gos < 2) fail($sformatf("root %0d had %0d edges in the run over every root", r, gos));
        check_register(next_lo_address(r));
        check_register(root_address(r));
      end
      model.masks_optional = 0;
    endtask

    // TEST: TRAFFIC
    // The workload keeps the pickers busy and measures the pick rate. The
    // stall variant starves the issue ports, so lists drain behind later edges.
    task automatic test_traffic(bit workload);
      bit [31:0] picks_before [SLICES];
      bit [31:0] pending_before [SLICES];
      bit [31:0] picks_after [SLICES];
      bit [31:0] pending_after [SLICES];
      bit [31:0] data;
      real lowest = 2.0;
      int start_gos;
      int edges = workload ? 300 : 150;
      int model_picks [SLICES];

      if (workload) configure_traffic(36, 48, 3, 85, 45);
      else configure_traffic(16, 32, 3, 85, 45);
      for (int s = 0; s < SLICES; s++) begin
        read_register(32'h20 + 8 * s, picks_before[s]);
        read_register(32'h24 + 8 * s, pending_before[s]);
        model_picks[s] = model.picks[s];
      end
      if (workload) begin
        random_traffic_settings(30);
        link_ready_percent = 100;
        link_go_delay_max = 1;
        for (int k = 0; k < SLICES; k++) begin
          vector_density[k] = 90;
          vector_delay_max[k] = 2;
        end
      end else begin
        random_traffic_settings(85);
      end
      start_gos = gos_taken;
      if (workload) $display("FIGURE workload_start_ns %0d", int'($realtime));
      start_scheduler();
      while (gos_taken - start_gos < edges) begin
        read_status({30'd0, model.mismatch, 1'b1}, 32'h3);
        read_expect(map_address($urandom_range(3), $urandom_range(255)), RESPONSE_ERROR, data);
        check_running_trace_pair(0);
        check_running_time_pair();
        wait_core(40);
      end
      stop_scheduler("the traffic");
      if (workload) $display("FIGURE workload_end_ns %0d", int'($realtime));
      for (int s = 0; s < SLICES; s++) begin
        read_register(32'h20 + 8 * s, picks_after[s]);
        read_register(32'h24 + 8 * s, pending_after[s]);
      end
      for (int s = 0; s < SLICES; s++) begin
        int picked = picks_after[s] - picks_before[s];
        int pending = pending_after[s] - pending_before[s];
        real rate;
        if (picked != model.picks[s] - model_picks[s]) fail($sformatf("slice %0d picked %0d, model %0d", s, picked, model.picks[s] - model_picks[s]));
        if (pending == 0) fail($sformatf("slice %0d had no pending cycle in the traffic", s));
        rate = real'(picked) / real'(pending);
        $display("NOTE slice %0d picked %0d groups in %0d pending cycles", s, picked, pending);
        if (rate < lowest) lowest = rate;
      end
      check_recent_trace(workload ? LOG_ENTRIES : 64);
      check_counters();
      if (workload) $display("FIGURE group_rate %0.4f", lowest);
    endtask

  endclass

  sched_sequences sequences;

  // MAIN
  initial begin
    int limit_us = 2000;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    hclk_offset_ns = 0.317 + 0.1 * $urandom_range(9);
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < LANES; i++) streaming[k][i] = 0;
    end
    model = new();
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_offset_ns);
        forever begin
          #(hclk_period_ns / 2.0);
          hclk = ~hclk;
          if (hclk) hclk_rise_time = $realtime;
          else hclk_fall_time = $realtime;
        end
      end
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
      end
    join_none

    sequences = new();
    sequences.power_up();
    case (test_name)
      "regs":        sequences.test_register_map();
      "order":       sequences.test_order();
      "children":    sequences.test_children();
      "late_vector": sequences.test_late_vector();
      "drain":       sequences.test_drain();
      "reset_core":  sequences.test_resets(RESET_CORE);
      "reset_hclk":  sequences.test_resets(RESET_HCLK);
      "reset_both":  sequences.test_resets(RESET_BOTH);
      "groups":      sequences.test_groups();
      "stalls":      sequences.test_traffic(0);
      "workload":    sequences.test_traffic(1);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    if (sequences.trace_pairs != 0) begin
      $display("NOTE %0d trace reads while running, %0d with their entry rewritten between the halves",
               sequences.trace_pairs, sequences.trace_pairs_rewritten);
    end
    $display("NOTE %0d gos, %0d lists and %0d descriptors issued, %0d bus transfers, %0d core cycles",
             gos_taken, lists_issued[0] + lists_issued[1] + lists_issued[2] + lists_issued[3],
             descriptors_issued[0] + descriptors_issued[1] + descriptors_issued[2] + descriptors_issued[3],
             transfers_done, core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
