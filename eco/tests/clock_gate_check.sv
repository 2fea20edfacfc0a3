// Clock gate check
`timescale 1ns/1ps

// Stage gates of one modular adder
module clock_gate_adder_check #(
  parameter string NAME = ""
) (
  input wire clk,
  input wire reset,
  input wire in_valid,
  input wire sum_clock,
  input wire result_clock
);

  int unsigned sum_pulses;
  int unsigned result_pulses;
  int unsigned sum_seen;
  int unsigned result_seen;
  int unsigned loads [2];
  int unsigned idle_cycles [2];

  // Count the gated clock edges
  always @(posedge sum_clock)
    sum_pulses++;

  always @(posedge result_clock)
    result_pulses++;

  // Sample the load conditions just before the edge
  clocking core_edge @(posedge clk);
    input reset, in_valid;
  endclocking

  // Stage one loads for a valid operation, stage two for the operation one cycle later,
  // as long as the adder is out of reset in between
  logic sum_wanted;
  logic result_wanted;
  logic stage_one_valid = 1'b0;
  logic edge_taken = 1'b0;
  logic reset_seen = 1'b0;
  realtime edge_time;

  // Judge from the edge after the first reset edge on, since the stages are undefined
  // before it in a four-state run
  always @(core_edge) begin
    sum_wanted = core_edge.in_valid;
    result_wanted = stage_one_valid;
    stage_one_valid <= core_edge.reset ? 1'b0 : core_edge.in_valid;
    edge_time = $realtime;
    edge_taken = reset_seen;
    reset_seen = reset_seen | core_edge.reset === 1'b1;
  end

  // Judge each edge half a cycle later, once its gated clock edges have been counted
  function automatic void judge(input int stage, input string gate, input int unsigned pulses,
                                input logic wanted, input string condition);
    if ($isunknown(wanted)) begin
      $error("clock gate check: MISS %s.%s: load condition unknown at the clk edge of %0.3f ns",
             NAME, gate, edge_time);
      $finish;
    end else if (pulses != int'(wanted)) begin
      $error("clock gate check: MISS %s.%s: %0d gated clock edges at the clk edge of %0.3f ns with %s %0d",
             NAME, gate, pulses, edge_time, condition, wanted);
      $finish;
    end
    if (wanted)
      loads[stage]++;
    else
      idle_cycles[stage]++;
  endfunction

  always @(negedge clk) begin
    if (edge_taken) begin
      judge(0, "u_sum_gate", sum_pulses - sum_seen, sum_wanted, "in_valid");
      judge(1, "u_result_gate", result_pulses - result_seen, result_wanted, "the stage-one valid bit");
    end
    sum_seen = sum_pulses;
    result_seen = result_pulses;
    edge_taken = 1'b0;
  end

endmodule

// Gates of the modular adders and of the AXI4-Lite control registers
module clock_gate_check;

  localparam string DUT = "wolin_fau_tb.dut";

  // u_control gates, numbered by group
  localparam int HELD_WORD = 0;
  localparam int HELD_DATA = 1;
  localparam int ROW_BASE = 5;
  localparam int R = 9;
  localparam int U1 = 41;
  localparam int U_PRIME = 73;
  localparam int READ = 81;
  localparam int LITE_GATES = 85;
  localparam int GROUPS = 7;

  // Word addresses of the writable groups
  localparam logic [9:0] WORD_ROW_BASE = 10'h014 >> 2;
  localparam logic [9:0] WORD_R = 10'h020 >> 2;
  localparam logic [9:0] WORD_U1 = 10'h040 >> 2;
  localparam logic [1:0] OKAY = 2'b00;

  longint unsigned cycles = 0;

  // Adder stages, all three instances
  clock_gate_adder_check #(.NAME({DUT, ".u_accumulator.u_adder"})) u_accumulator_adder (
    .clk          (wolin_fau_tb.dut.u_accumulator.u_adder.clk),
    .reset        (wolin_fau_tb.dut.u_accumulator.u_adder.reset),
    .in_valid     (wolin_fau_tb.dut.u_accumulator.u_adder.in_valid),
    .sum_clock    (wolin_fau_tb.dut.u_accumulator.u_adder.u_sum_gate.gated_clk),
    .result_clock (wolin_fau_tb.dut.u_accumulator.u_adder.u_result_gate.gated_clk)
  );

  clock_gate_adder_check #(.NAME({DUT, ".u_cross_term.u_adder"})) u_cross_term_adder (
    .clk          (wolin_fau_tb.dut.u_cross_term.u_adder.clk),
    .reset        (wolin_fau_tb.dut.u_cross_term.u_adder.reset),
    .in_valid     (wolin_fau_tb.dut.u_cross_term.u_adder.in_valid),
    .sum_clock    (wolin_fau_tb.dut.u_cross_term.u_adder.u_sum_gate.gated_clk),
    .result_clock (wolin_fau_tb.dut.u_cross_term.u_adder.u_result_gate.gated_clk)
  );

  clock_gate_adder_check #(.NAME({DUT, ".u_fold.u_adder"})) u_fold_adder (
    .clk          (wolin_fau_tb.dut.u_fold.u_adder.clk),
    .reset        (wolin_fau_tb.dut.u_fold.u_adder.reset),
    .in_valid     (wolin_fau_tb.dut.u_fold.u_adder.in_valid),
    .sum_clock    (wolin_fau_tb.dut.u_fold.u_adder.u_sum_gate.gated_clk),
    .result_clock (wolin_fau_tb.dut.u_fold.u_adder.u_result_gate.gated_clk)
  );

  // Ports of u_control
  wire core_clock = wolin_fau_tb.dut.u_control.clk;
  wire lite_clock = wolin_fau_tb.dut.u_control.lite_clk;

  // Gated clocks of u_control
  wire [LITE_GATES-1:0] gated;
  assign gated[HELD_WORD] = wolin_fau_tb.dut.u_control.u_held_word_gate.gated_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    assign gated[HELD_DATA + lane] = wolin_fau_tb.dut.u_control.gen_byte_gate[lane].u_held_data_gate.gated_clk;
    assign gated[ROW_BASE + lane] = wolin_fau_tb.dut.u_control.gen_byte_gate[lane].u_row_base_gate.gated_clk;
    assign gated[READ + lane] = wolin_fau_tb.dut.u_control.gen_byte_gate[lane].u_read_gate.gated_clk;
  end

  for (genvar word = 0; word < 8; word++) begin : gen_word
    assign gated[U_PRIME + word] = wolin_fau_tb.dut.u_control.gen_word_gate[word].u_u_prime_gate.gated_clk;
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign gated[R + 4 * word + lane] = wolin_fau_tb.dut.u_control.gen_word_gate[word].gen_byte[lane].u_r_gate.gated_clk;
      assign gated[U1 + 4 * word + lane] = wolin_fau_tb.dut.u_control.gen_word_gate[word].gen_byte[lane].u_u1_gate.gated_clk;
    end
  end

  // Count the gated clock edges
  int unsigned pulses [LITE_GATES];
  int unsigned seen [LITE_GATES];

  for (genvar gate = 0; gate < LITE_GATES; gate++) begin : gen_count
    always @(posedge gated[gate])
      pulses[gate]++;
  end

  // Names and groups
  string names [LITE_GATES];
  int group_of [LITE_GATES];
  string group_names [GROUPS] = '{"held_word", "held_data", "row_base", "r", "u1", "u_prime", "read"};
  int unsigned group_gates [GROUPS];
  int unsigned group_loads [GROUPS];
  int unsigned group_idle [GROUPS];
  int unsigned idle_cycles [LITE_GATES];

  function automatic void name_gate(input int gate, input int group, input string path);
    names[gate] = {DUT, ".u_control.", path};
    group_of[gate] = group;
    group_gates[group]++;
  endfunction

  initial begin
    name_gate(HELD_WORD, 0, "u_held_word_gate");
    for (int lane = 0; lane < 4; lane++) begin
      name_gate(HELD_DATA + lane, 1, $sformatf("gen_byte_gate[%0d].u_held_data_gate", lane));
      name_gate(ROW_BASE + lane, 2, $sformatf("gen_byte_gate[%0d].u_row_base_gate", lane));
    end
    for (int word = 0; word < 8; word++)
      for (int lane = 0; lane < 4; lane++)
        name_gate(R + 4 * word + lane, 3, $sformatf("gen_word_gate[%0d].gen_byte[%0d].u_r_gate", word, lane));
    for (int word = 0; word < 8; word++)
      for (int lane = 0; lane < 4; lane++)
        name_gate(U1 + 4 * word + lane, 4, $sformatf("gen_word_gate[%0d].gen_byte[%0d].u_u1_gate", word, lane));
    for (int word = 0; word < 8; word++)
      name_gate(U_PRIME + word, 5, $sformatf("gen_word_gate[%0d].u_u_prime_gate", word));
    for (int lane = 0; lane < 4; lane++)
      name_gate(READ + lane, 6, $sformatf("gen_byte_gate[%0d].u_read_gate", lane));
    $display("clock gate check: 6 modular adder gates on clk and %0d u_control gates on its lite clock", LITE_GATES);
  end

  // Report progress
  always @(posedge core_clock) begin
    cycles++;
    if (cycles % 25000 == 0)
      $display("clock gate check: cycle %0d, %0d adder loads and %0d u_control loads so far",
               cycles, adder_loads(), lite_loads());
  end

  function automatic int unsigned adder_loads();
    int unsigned total = 0;
    for (int stage = 0; stage < 2; stage++)
      total += u_accumulator_adder.loads[stage] + u_cross_term_adder.loads[stage] + u_fold_adder.loads[stage];
    return total;
  endfunction

  function automatic int unsigned lite_loads();
    return group_loads.sum();
  endfunction

  // Sample the unit's ports just before each edge
  clocking lite_edge @(posedge lite_clock);
    input reset = wolin_fau_tb.dut.u_control.lite_reset;
    input awaddr = wolin_fau_tb.dut.u_control.s_axil_awaddr;
    input awvalid = wolin_fau_tb.dut.u_control.s_axil_awvalid;
    input awready = wolin_fau_tb.dut.u_control.s_axil_awready;
    input wstrb = wolin_fau_tb.dut.u_control.s_axil_wstrb;
    input wvalid = wolin_fau_tb.dut.u_control.s_axil_wvalid;
    input wready = wolin_fau_tb.dut.u_control.s_axil_wready;
    input bvalid = wolin_fau_tb.dut.u_control.s_axil_bvalid;
    input bresp = wolin_fau_tb.dut.u_control.s_axil_bresp;
    input arvalid = wolin_fau_tb.dut.u_control.s_axil_arvalid;
    input arready = wolin_fau_tb.dut.u_control.s_axil_arready;
  endclocking

  clocking core_edge @(posedge core_clock);
    input reset = wolin_fau_tb.dut.u_control.core_reset;
    input fold_done = wolin_fau_tb.dut.u_control.fold_done;
  endclocking

  // Carry the fold done event to the lite domain as the start and done transfers describe:
  // pending on the done edge, a request on the next, landed in IRQ_STATUS and acknowledged
  // on the first lite edge after that, the request dropped on the next clk edge. A core
  // reset drops an event that has not landed, and a lite reset holds it until it ends.
  logic done_pending = 1'b0;
  logic done_request = 1'b0;
  logic done_ack = 1'b0;

  always @(core_edge) begin
    logic launch;
    launch = done_pending & ~done_request & ~done_ack;
    if (core_edge.reset) begin
      done_pending <= 1'b0;
      done_request <= 1'b0;
    end else begin
      done_pending <= core_edge.fold_done | (done_pending & ~launch);
      done_request <= launch | (done_request & ~done_ack);
    end
  end

  // Follow the write channel: address and data are taken in either order, and the write
  // happens on the edge that takes the second of them
  logic address_waiting = 1'b0;
  logic data_waiting = 1'b0;
  logic [9:0] waiting_word;
  logic [3:0] waiting_strobe;

  // Loads asked for on the last edge, judged at the falling edge after it
  logic [LITE_GATES-1:0] wanted;
  logic [LITE_GATES-1:0] allowed;
  logic edge_taken = 1'b0;
  logic reset_seen = 1'b0;
  realtime edge_time;

  // A write waits for its response, which tells whether it took effect
  logic write_waiting = 1'b0;
  logic write_judged = 1'b0;
  logic [9:0] write_word;
  logic [3:0] write_strobe;
  logic [LITE_GATES-1:0] write_pulsed;
  realtime write_time;
  int unsigned writes_unresolved = 0;

  function automatic logic [LITE_GATES-1:0] write_gates(input logic [9:0] word, input logic [3:0] strobe);
    logic [LITE_GATES-1:0] gates = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (word == WORD_ROW_BASE)
        gates[ROW_BASE + lane] = strobe[lane];
      if (word[9:3] == WORD_R[9:3])
        gates[R + 4 * word[2:0] + lane] = strobe[lane];
      if (word[9:3] == WORD_U1[9:3])
        gates[U1 + 4 * word[2:0] + lane] = strobe[lane];
    end
    return gates;
  endfunction

  function automatic logic is_write_gate(input int gate);
    return gate >= ROW_BASE && gate < U_PRIME;
  endfunction

  function automatic void miss(input int gate, input string message, input realtime at);
    $error("clock gate check: MISS %s: %s at the lite edge of %0.3f ns", names[gate], message, at);
    $finish;
  endfunction

  // Count loads, and the idle cycles in which a load would have been a miss
  function automatic void count(input int gate, input logic loaded, input logic may_load);
    if (loaded)
      group_loads[group_of[gate]]++;
    if (!may_load) begin
      group_idle[group_of[gate]]++;
      idle_cycles[gate]++;
    end
  endfunction

  always @(lite_edge) begin
    logic address_take;
    logic data_take;
    logic read_take;
    logic fold_lands;
    logic address_here;
    logic data_here;
    logic write_fires;

    // Resolve the write of an earlier edge once its response shows
    if (write_waiting && write_judged && (lite_edge.bvalid || lite_edge.reset)) begin
      logic [LITE_GATES-1:0] expected;
      logic accepted;
      expected = write_gates(write_word, write_strobe);
      accepted = lite_edge.bvalid && lite_edge.bresp == OKAY;
      // A lite reset that hides the response leaves the outcome open, so only a load
      // outside the written word and bytes is a miss then
      if (!lite_edge.bvalid)
        writes_unresolved++;
      for (int gate = ROW_BASE; gate < U_PRIME; gate++) begin
        if (write_pulsed[gate] && !expected[gate])
          miss(gate, $sformatf("loaded on a write to word 0x%03h, strobes %4b", write_word, write_strobe), write_time);
        else if (write_pulsed[gate] && lite_edge.bvalid && !accepted)
          miss(gate, $sformatf("loaded on a refused write to word 0x%03h", write_word), write_time);
        else if (!write_pulsed[gate] && expected[gate] && accepted)
          miss(gate, $sformatf("not loaded on an accepted write to word 0x%03h, strobes %4b", write_word, write_strobe),
               write_time);
        count(gate, write_pulsed[gate], expected[gate] && (accepted || !lite_edge.bvalid));
      end
      write_waiting = 1'b0;
      write_judged = 1'b0;
    end

    address_take = lite_edge.awvalid & lite_edge.awready;
    data_take = lite_edge.wvalid & lite_edge.wready;
    read_take = lite_edge.arvalid & lite_edge.arready;
    fold_lands = done_request & ~done_ack;
    done_ack <= lite_edge.reset ? 1'b0 : done_request;

    address_here = address_waiting | address_take;
    data_here = data_waiting | data_take;
    write_fires = address_here & data_here & ~lite_edge.reset;
    if (write_fires) begin
      write_word = address_waiting ? waiting_word : lite_edge.awaddr[11:2];
      write_strobe = data_waiting ? waiting_strobe : lite_edge.wstrb;
      write_waiting = 1'b1;
      write_time = $realtime;
    end
    if (address_take)
      waiting_word = lite_edge.awaddr[11:2];
    if (data_take)
      waiting_strobe = lite_edge.wstrb;
    address_waiting = address_here & ~write_fires & ~lite_edge.reset;
    data_waiting = data_here & ~write_fires & ~lite_edge.reset;

    // Loads asked for on this edge. The writable groups and u' return to their reset
    // values in a lite reset, and the read data may.
    wanted = '0;
    wanted[HELD_WORD] = address_take;
    for (int lane = 0; lane < 4; lane++) begin
      wanted[HELD_DATA + lane] = data_take;
      wanted[READ + lane] = read_take;
    end
    for (int gate = ROW_BASE; gate < U_PRIME; gate++)
      wanted[gate] = lite_edge.reset;
    for (int word = 0; word < 8; word++)
      wanted[U_PRIME + word] = lite_edge.reset | fold_lands;
    allowed = wanted;
    for (int lane = 0; lane < 4; lane++)
      allowed[READ + lane] = read_take | lite_edge.reset;
    edge_time = $realtime;
    edge_taken = reset_seen;
    reset_seen = reset_seen | lite_edge.reset === 1'b1;
  end

  // Judge each edge half a cycle later, once its gated clock edges have been counted
  always @(negedge lite_clock) begin
    if (edge_taken) begin
      for (int gate = 0; gate < LITE_GATES; gate++) begin
        int unsigned edges;
        edges = pulses[gate] - seen[gate];
        if ($isunknown({wanted[gate], allowed[gate]}))
          miss(gate, "load condition unknown", edge_time);
        if (edges > 1)
          miss(gate, $sformatf("%0d gated clock edges in one cycle", edges), edge_time);
        if (is_write_gate(gate) && write_waiting && !write_judged) begin
          write_pulsed[gate] = edges == 1;
          continue;
        end
        if (edges == 1 && !allowed[gate])
          miss(gate, $sformatf("loaded without a %s", load_reason(gate)), edge_time);
        if (edges == 0 && wanted[gate])
          miss(gate, $sformatf("not loaded on a %s", load_reason(gate)), edge_time);
        count(gate, edges == 1, allowed[gate]);
      end
      if (write_waiting)
        write_judged = 1'b1;
      edge_taken = 1'b0;
    end
    for (int gate = 0; gate < LITE_GATES; gate++)
      seen[gate] = pulses[gate];
  end

  function automatic string load_reason(input int gate);
    case (group_of[gate])
      0: return "write address take";
      1: return "write data take";
      2, 3, 4: return "write to its bytes or a lite reset";
      5: return "landed fold done flag or a lite reset";
      default: return "read address take";
    endcase
  endfunction

  // Every gate must have been judged in a cycle without a load, or a gate held open
  // would pass unseen
  final begin
    int unsigned never_idle;
    never_idle = 0;
    $display("clock gate check: %0d cycles of clk checked", cycles);
    for (int stage = 0; stage < 2; stage++) begin
      string gate;
      gate = stage == 0 ? "u_sum_gate" : "u_result_gate";
      report_adder({"u_accumulator.u_adder.", gate}, u_accumulator_adder.loads[stage], u_accumulator_adder.idle_cycles[stage]);
      report_adder({"u_cross_term.u_adder.", gate}, u_cross_term_adder.loads[stage], u_cross_term_adder.idle_cycles[stage]);
      report_adder({"u_fold.u_adder.", gate}, u_fold_adder.loads[stage], u_fold_adder.idle_cycles[stage]);
      never_idle += (u_accumulator_adder.idle_cycles[stage] == 0) + (u_cross_term_adder.idle_cycles[stage] == 0)
        + (u_fold_adder.idle_cycles[stage] == 0);
    end
    for (int group = 0; group < GROUPS; group++)
      $display("clock gate check: u_control %s: %0d gates, %0d loads, %0d idle gate cycles",
               group_names[group], group_gates[group], group_loads[group], group_idle[group]);
    for (int gate = 0; gate < LITE_GATES; gate++)
      if (idle_cycles[gate] == 0) begin
        $display("clock gate check: %s was never idle", names[gate]);
        never_idle++;
      end
    if (writes_unresolved != 0)
      $display("clock gate check: %0d writes met a lite reset before their response", writes_unresolved);
    if (cycles == 0)
      $error("clock gate check: FAIL, no clk cycle checked");
    else if (never_idle != 0)
      $error("clock gate check: FAIL, %0d gates never checked while idle", never_idle);
  end

  function automatic void report_adder(input string gate, input int unsigned loads, input int unsigned idle);
    $display("clock gate check: adder %s: %0d loads, %0d idle cycles", gate, loads, idle);
  endfunction

endmodule
