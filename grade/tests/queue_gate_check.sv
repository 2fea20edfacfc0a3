// Queue clock gate check
`timescale 1ns/1ps

// Slice gates of one two-entry queue
module queue_gate_unit_check #(
  parameter string NAME = "",
  parameter int SLICES = 8
) (
  input wire              clk,
  input wire              reset,
  input wire              scan_en,
  input wire              push,
  input wire              pop,
  input wire              head_valid,
  input wire              tail_valid,
  input wire [SLICES-1:0] head_clock,
  input wire [SLICES-1:0] tail_clock
);

  localparam int GATES = 2 * SLICES;
  localparam int HEAD = 0;
  localparam int TAIL = 1;

  // Gate numbers: head slices first, then tail slices
  wire [GATES-1:0] gated = {tail_clock, head_clock};

  string names [GATES];

  initial
    for (int gate = 0; gate < GATES; gate++)
      names[gate] = $sformatf("%s.gen_gate_slice[%0d].%s", NAME, gate % SLICES,
                              gate / SLICES == HEAD ? "u_head_gate" : "u_tail_gate");

  // Count the gated clock edges
  int unsigned pulses [GATES];
  int unsigned seen [GATES];
  bit unknown_edge [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : gen_count
    always @(posedge gated[gate]) begin
      pulses[gate]++;
      if (gated[gate] !== 1'b1)
        unknown_edge[gate] = 1'b1;
    end
  end

  // Sample the queue's state and handshakes just before the edge
  clocking core_edge @(posedge clk);
    input reset, scan_en, push, pop, head_valid, tail_valid;
  endclocking

  // The head takes a beat when it is empty or hands its beat on, and a beat waits in the
  // tail or is accepted. An accepted beat goes to the tail when the head keeps its beat or
  // takes the tail's. Scan shift clocks every register. The data registers have no reset,
  // so a reset cycle follows the same rule.
  logic [1:0] wanted;
  logic edge_taken = 1'b0;
  logic reset_seen = 1'b0;
  realtime edge_time;
  longint unsigned cycles = 0;
  longint unsigned cycles_before_reset = 0;
  string state;

  // Judge from the edge after the first reset edge on, since the valid bits are undefined
  // before it in a four-state run. The edges left out are counted and reported.
  always @(core_edge) begin
    logic head_free;
    head_free = ~core_edge.head_valid | core_edge.pop;
    wanted[HEAD] = core_edge.scan_en | (head_free & (core_edge.tail_valid | core_edge.push));
    wanted[TAIL] = core_edge.scan_en | (core_edge.push & (core_edge.tail_valid | ~head_free));
    state = $sformatf("head valid %b, tail valid %b, push %b, pop %b, scan enable %b", core_edge.head_valid,
                      core_edge.tail_valid, core_edge.push, core_edge.pop, core_edge.scan_en);
    edge_time = $realtime;
    edge_taken = reset_seen;
    if (!reset_seen)
      cycles_before_reset++;
    reset_seen = reset_seen | core_edge.reset === 1'b1;
  end

  int unsigned loads [GATES];
  int unsigned idle_cycles [GATES];
  longint unsigned edges_seen = 0;
  bit missed = 1'b0;

  function automatic void miss(input int gate, input string message);
    missed = 1'b1;
    $error("clock gate check: MISS %s: %s at the clk edge of %0.3f ns, checked cycle %0d (%s)",
           names[gate], message, edge_time, cycles, state);
    $finish;
  endfunction

  // Judge each edge half a cycle later, once its gated clock edges have been counted
  always @(negedge clk) begin
    if (edge_taken) begin
      cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        int unsigned edges;
        logic must_load;
        string load;
        edges = pulses[gate] - seen[gate];
        must_load = wanted[gate / SLICES];
        load = gate / SLICES == HEAD ? "head load" : "tail load";
        if ($isunknown(must_load))
          miss(gate, $sformatf("%s condition unknown", load));
        if (unknown_edge[gate])
          miss(gate, "gated clock unknown");
        if (edges > 1)
          miss(gate, $sformatf("%0d gated clock edges in one cycle", edges));
        if (edges == 1 && !must_load)
          miss(gate, $sformatf("gated clock edge without a %s", load));
        if (edges == 0 && must_load)
          miss(gate, $sformatf("no gated clock edge for a %s", load));
        edges_seen += edges;
        if (must_load)
          loads[gate]++;
        else
          idle_cycles[gate]++;
      end
      edge_taken = 1'b0;
    end
    for (int gate = 0; gate < GATES; gate++)
      seen[gate] = pulses[gate];
  end

endmodule

// Slice gates of the stream input, stream output and commit port queues
module queue_gate_check;

  localparam string DUT = "wolin_fau_tb.dut";
  localparam int SLICES = 8;
  localparam int UNITS = 3;
  localparam logic [2:0] USER_RESERVED = 3'd7;

  // Gated clocks by slice
  wire [SLICES-1:0] stream_in_head;
  wire [SLICES-1:0] stream_in_tail;
  wire [SLICES-1:0] stream_out_head;
  wire [SLICES-1:0] stream_out_tail;
  wire [SLICES-1:0] commit_head;
  wire [SLICES-1:0] commit_tail;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    assign stream_in_head[slice] = wolin_fau_tb.dut.u_stream_in.gen_gate_slice[slice].u_head_gate.gated_clk;
    assign stream_in_tail[slice] = wolin_fau_tb.dut.u_stream_in.gen_gate_slice[slice].u_tail_gate.gated_clk;
    assign stream_out_head[slice] = wolin_fau_tb.dut.u_stream_out.gen_gate_slice[slice].u_head_gate.gated_clk;
    assign stream_out_tail[slice] = wolin_fau_tb.dut.u_stream_out.gen_gate_slice[slice].u_tail_gate.gated_clk;
    assign commit_head[slice] = wolin_fau_tb.dut.u_commit.gen_gate_slice[slice].u_head_gate.gated_clk;
    assign commit_tail[slice] = wolin_fau_tb.dut.u_commit.gen_gate_slice[slice].u_tail_gate.gated_clk;
  end

  // Beats accepted at each queue's input
  wire stream_in_push = wolin_fau_tb.dut.u_stream_in.s_axis_tvalid & wolin_fau_tb.dut.u_stream_in.s_axis_tready;
  wire stream_out_push = wolin_fau_tb.dut.u_stream_out.fold_valid
    | (wolin_fau_tb.dut.u_stream_out.t_valid & wolin_fau_tb.dut.u_stream_out.t_ready);
  wire commit_push = wolin_fau_tb.dut.u_commit.in_valid & wolin_fau_tb.dut.u_commit.in_ready;

  // Beats taken from each queue's head. The input queue's head goes to a buffer write, a
  // product request or four entry writes, and a reserved beat is dropped there unless it
  // waits for a pass to start.
  wire stream_in_pop = (wolin_fau_tb.dut.u_stream_in.write_valid & wolin_fau_tb.dut.u_stream_in.write_ready)
    | (wolin_fau_tb.dut.u_stream_in.product_valid & wolin_fau_tb.dut.u_stream_in.product_ready)
    | (wolin_fau_tb.dut.u_stream_in.entry_write_valid & wolin_fau_tb.dut.u_stream_in.entry_write_address[1:0] == 2'd3)
    | (wolin_fau_tb.dut.u_stream_in.head_go & wolin_fau_tb.dut.u_stream_in.head_user == USER_RESERVED);
  wire stream_out_pop = wolin_fau_tb.dut.u_stream_out.m_axis_tvalid & wolin_fau_tb.dut.u_stream_out.m_axis_tready;
  wire commit_pop = wolin_fau_tb.dut.u_commit.commit_valid & wolin_fau_tb.dut.u_commit.commit_ready;

  queue_gate_unit_check #(.NAME({DUT, ".u_stream_in"}), .SLICES(SLICES)) u_stream_in (
    .clk        (wolin_fau_tb.dut.u_stream_in.clk),
    .reset      (wolin_fau_tb.dut.u_stream_in.reset),
    .scan_en    (wolin_fau_tb.dut.u_stream_in.scan_en),
    .push       (stream_in_push),
    .pop        (stream_in_pop),
    .head_valid (wolin_fau_tb.dut.u_stream_in.head_valid),
    .tail_valid (wolin_fau_tb.dut.u_stream_in.tail_valid),
    .head_clock (stream_in_head),
    .tail_clock (stream_in_tail)
  );

  queue_gate_unit_check #(.NAME({DUT, ".u_stream_out"}), .SLICES(SLICES)) u_stream_out (
    .clk        (wolin_fau_tb.dut.u_stream_out.clk),
    .reset      (wolin_fau_tb.dut.u_stream_out.reset),
    .scan_en    (wolin_fau_tb.dut.u_stream_out.scan_en),
    .push       (stream_out_push),
    .pop        (stream_out_pop),
    .head_valid (wolin_fau_tb.dut.u_stream_out.head_valid),
    .tail_valid (wolin_fau_tb.dut.u_stream_out.tail_valid),
    .head_clock (stream_out_head),
    .tail_clock (stream_out_tail)
  );

  queue_gate_unit_check #(.NAME({DUT, ".u_commit"}), .SLICES(SLICES)) u_commit (
    .clk        (wolin_fau_tb.dut.u_commit.clk),
    .reset      (wolin_fau_tb.dut.u_commit.reset),
    .scan_en    (wolin_fau_tb.dut.u_commit.scan_en),
    .push       (commit_push),
    .pop        (commit_pop),
    .head_valid (wolin_fau_tb.dut.u_commit.head_valid),
    .tail_valid (wolin_fau_tb.dut.u_commit.tail_valid),
    .head_clock (commit_head),
    .tail_clock (commit_tail)
  );

  initial
    $display("clock gate check: %0d queue gates of u_stream_in, u_stream_out and u_commit on clk",
             UNITS * 2 * SLICES);

  // Report progress
  longint unsigned clock_cycles = 0;

  always @(posedge wolin_fau_tb.dut.u_commit.clk) begin
    clock_cycles++;
    if (clock_cycles % 25000 == 0)
      $display("clock gate check: cycle %0d, %0d queue gate edges so far", clock_cycles, total_edges());
  end

  function automatic longint unsigned total_edges();
    return u_stream_in.edges_seen + u_stream_out.edges_seen + u_commit.edges_seen;
  endfunction

  // A gate never judged idle could be held open unseen, so it fails the run. A queue that
  // never loaded shows 0 loads, since a run need not move every queue. After a miss the
  // run has failed already, and the units stopped at different points of the cycle.
  final begin
    int unsigned never_idle;
    never_idle = 0;
    $display("clock gate check: %0d queue gates, %0d cycles of clk checked, %0d gated clock edges seen",
             UNITS * 2 * SLICES, u_stream_in.cycles, total_edges());
    $display("clock gate check: %0d clk edges up to the first core reset edge not judged", u_stream_in.cycles_before_reset);
    if (!(u_stream_in.missed || u_stream_out.missed || u_commit.missed)) begin
      report_unit("u_stream_in", u_stream_in.loads, u_stream_in.idle_cycles, never_idle);
      report_unit("u_stream_out", u_stream_out.loads, u_stream_out.idle_cycles, never_idle);
      report_unit("u_commit", u_commit.loads, u_commit.idle_cycles, never_idle);
      if (u_stream_in.cycles == 0 || u_stream_out.cycles != u_stream_in.cycles || u_commit.cycles != u_stream_in.cycles)
        $error("clock gate check: FAIL, %0d, %0d and %0d clk cycles checked in the three queues",
               u_stream_in.cycles, u_stream_out.cycles, u_commit.cycles);
      else if (never_idle != 0)
        $error("clock gate check: FAIL, %0d queue gates never checked while idle", never_idle);
    end
  end

  // Sum each gate kind over its slices
  function automatic void report_unit(input string unit, input int unsigned loads [2 * SLICES],
                                      input int unsigned idle_cycles [2 * SLICES], inout int unsigned never_idle);
    for (int entry = 0; entry < 2; entry++) begin
      int unsigned kind_loads;
      int unsigned kind_idle;
      string gate;
      kind_loads = 0;
      kind_idle = 0;
      gate = entry == 0 ? "u_head_gate" : "u_tail_gate";
      for (int slice = 0; slice < SLICES; slice++) begin
        int index;
        index = entry * SLICES + slice;
        kind_loads += loads[index];
        kind_idle += idle_cycles[index];
        if (idle_cycles[index] == 0) begin
          $display("clock gate check: %s.%s.gen_gate_slice[%0d].%s was never idle", DUT, unit, slice, gate);
          never_idle++;
        end
      end
      $display("clock gate check: %s %s: %0d gates, %0d loads, %0d idle gate cycles", unit, gate, SLICES,
               kind_loads, kind_idle);
    end
  endfunction

endmodule
