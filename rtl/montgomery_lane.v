// Montgomery multiplier lane

module montgomery_lane #(
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,
  input  wire                 in_valid,
  output wire                 in_ready,
  input  wire [255:0]         in_a,
  input  wire [255:0]         in_b,
  input  wire [TAG_WIDTH-1:0] in_tag,
  output wire                 out_valid,
  input  wire                 out_ready,
  output wire [255:0]         out_result,
  output wire [TAG_WIDTH-1:0] out_tag
);

  // Rising edges from acceptance into an idle lane to the first edge that sees out_valid
  localparam LATENCY = 99;

  // Modulus and its limbs that take a multiplier issue
  localparam [255:0] MODULUS = 256'h40000000000000000000000000000000224698fc0994a8dd8c46eb2100000001;
  localparam [31:0] LIMB_1 = 32'h8c46eb21;
  localparam [31:0] LIMB_2 = 32'h0994a8dd;
  localparam [31:0] LIMB_3 = 32'h224698fc;

  // Issue kinds
  localparam [1:0] KIND_NONE = 2'd0;
  localparam [1:0] KIND_M = 2'd1;
  localparam [1:0] KIND_MQ = 2'd2;
  localparam [1:0] KIND_AB = 2'd3;

  // Operand entries, one worked on while the other takes the next operands
  reg [1:0]           entry_valid;
  reg                 fill;
  reg                 head;
  reg [255:0]         entry0_a;
  reg [255:0]         entry0_b;
  reg [TAG_WIDTH-1:0] entry0_tag;
  reg [255:0]         entry1_a;
  reg [255:0]         entry1_b;
  reg [TAG_WIDTH-1:0] entry1_tag;
  reg [TAG_WIDTH-1:0] final_tag;

  // Sequencer
  reg       running;
  reg       leading;
  reg       chained;
  reg [3:0] slot;
  reg [2:0] row;

  // Control pipeline beside the multiplier
  reg [1:0] stage1_kind;
  reg [2:0] stage1_word;
  reg       stage1_first;
  reg       stage1_last;
  reg [1:0] stage2_kind;
  reg [2:0] stage2_word;
  reg       stage2_first;
  reg       stage2_last;
  reg [1:0] stage3_kind;
  reg [2:0] stage3_word;
  reg       stage3_first;
  reg       stage3_last;

  // Decoded event of the product that leaves the multiplier
  // The data selects are held twice, one copy for each half word, to halve their fanout.
  reg [1:0]  select_partial;
  reg [15:0] select_t;
  reg [1:0]  low_ones;
  reg [1:0]  low_word0;
  reg [1:0]  low_carry;
  reg [1:0]  high_m;
  reg       write_m;
  reg       write_partial;
  reg       write_carry;
  reg [5:0] write_word;
  reg       write_top;
  reg       final_event;

  // Accumulator
  reg [31:0] m_next;
  reg [31:0] m_previous;
  reg [32:0] word0_carry;
  reg [31:0] partial_word;
  reg [32:0] carry;
  reg [31:0] t_word6;
  reg [31:0] t_word7;

  // Result
  reg                 final_pending;
  reg                 final_low_borrow;
  reg                 result_valid;
  reg [255:0]         result;
  reg [TAG_WIDTH-1:0] result_tag;

  wire advance;
  wire entry0_clk;
  wire entry1_clk;
  wire m_clk;
  wire partial_clk;
  wire carry_clk;
  wire top_words_clk;
  wire result_clk;
  wire [255:0] t_all;
  wire [63:0]  product;

  // Hold the whole engine while a finished product waits for a full result register
  assign advance = ~(final_pending & result_valid & ~out_ready);

  // Accept operands into the free entry
  wire accept = in_valid & ~entry_valid[fill];

  assign in_ready = ~entry_valid[fill];

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (accept & ~fill),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_a <= in_a;
    entry0_b <= in_b;
    entry0_tag <= in_tag;
  end

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (accept & fill),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry1_clk) begin
    entry1_a <= in_a;
    entry1_b <= in_b;
    entry1_tag <= in_tag;
  end

  // Decode the sequencer state
  wire waiting = entry_valid[head];
  wire idle = ~running & ~leading;
  wire start_lead = idle & waiting;
  wire block_end = slot == 4'd10;
  wire last_row = row == 3'd7;
  wire chain_now = running & last_row & (slot == 4'd2) & waiting;
  wire product_end = running & last_row & block_end;
  wire start_product = leading & block_end | product_end & chained;

  // Free the worked entry after its last issue, and move head at each start
  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      fill <= 1'b0;
      head <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid[fill] <= 1'b1;
        fill <= ~fill;
      end
      if (advance & product_end) begin
        entry_valid[~head] <= 1'b0;
      end
      if (advance & start_product) begin
        head <= ~head;
      end
    end
  end

  // Step through blocks of eleven issues, one block a row
  // A lead from idle issues the first a0 * b0 five cycles ahead of slot 0, the multiplier latency
  // of four and the accumulate, so that m of row 0 is written before its m * q1 issue.
  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      leading <= 1'b0;
      chained <= 1'b0;
    end else if (advance) begin
      if (start_lead) begin
        leading <= 1'b1;
        slot <= 4'd7;
      end else if (leading) begin
        slot <= slot + 4'd1;
        if (block_end) begin
          leading <= 1'b0;
          running <= 1'b1;
          slot <= 4'd0;
          row <= 3'd0;
        end
      end else if (running) begin
        slot <= slot + 4'd1;
        if (chain_now) begin
          chained <= 1'b1;
        end
        if (block_end) begin
          slot <= 4'd0;
          row <= row + 3'd1;
          if (last_row) begin
            running <= chained;
            chained <= 1'b0;
          end
        end
      end
    end
  end

  // Keep the tag of the product in its last row
  always @(posedge clk) begin
    if (advance & product_end) begin
      final_tag <= head ? entry0_tag : entry1_tag;
    end
  end

  // Choose the issue of each slot
  reg [4:0] slot_issue;

  always @(*) begin
    case (slot)
      4'd0: slot_issue = {KIND_MQ, 3'd1};
      4'd1: slot_issue = {KIND_AB, 3'd1};
      4'd2: slot_issue = {KIND_M, 3'd0};
      4'd3: slot_issue = {KIND_MQ, 3'd2};
      4'd4: slot_issue = {KIND_AB, 3'd2};
      4'd5: slot_issue = {KIND_MQ, 3'd3};
      4'd6: slot_issue = {KIND_AB, 3'd3};
      4'd7: slot_issue = {KIND_AB, 3'd4};
      4'd8: slot_issue = {KIND_AB, 3'd5};
      4'd9: slot_issue = {KIND_AB, 3'd6};
      default: slot_issue = {KIND_AB, 3'd7};
    endcase
  end

  // Slot 2 of the last row issues a0 * b0 of the next product. It issues even when no
  // product waits, because its event also moves m into m_previous for the last row.
  wire [1:0] issue_kind = start_lead ? KIND_M : running ? slot_issue[4:3] : KIND_NONE;
  wire [2:0] issue_word = start_lead ? 3'd0 : slot_issue[2:0];
  wire       issue_m = issue_kind == KIND_M;
  wire       issue_first = issue_m ? start_lead | last_row : row == 3'd0;
  wire       issue_from_next = issue_m & issue_first;

  // Select the multiplier operands, the waiting entry for the first a0 * b0 of a product
  wire        read_entry = issue_from_next ? head : ~head;
  wire [2:0]  a_index = issue_m ? 3'd0 : issue_word;
  wire [2:0]  b_index = issue_from_next ? 3'd0 : issue_m ? row + 3'd1 : row;
  wire [31:0] a_word = read_entry ? entry1_a[32 * a_index +: 32] : entry0_a[32 * a_index +: 32];
  wire [31:0] b_word = read_entry ? entry1_b[32 * b_index +: 32] : entry0_b[32 * b_index +: 32];

  reg [31:0] limb;

  always @(*) begin
    case (issue_word)
      3'd1: limb = LIMB_1;
      3'd2: limb = LIMB_2;
      default: limb = LIMB_3;
    endcase
  end

  wire        issue_mq = issue_kind == KIND_MQ;
  wire [31:0] multiplier_a = issue_mq ? m_next : a_word;
  wire [31:0] multiplier_b = issue_mq ? limb : b_word;

  word_multiplier u_multiplier (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable      (advance),
    .in_valid    (issue_kind != KIND_NONE),
    .in_a        (multiplier_a),
    .in_b        (multiplier_b),
    .out_product (product)
  );

  // Delay the issue control by the multiplier latency
  always @(posedge clk) begin
    if (reset) begin
      stage1_kind <= KIND_NONE;
      stage2_kind <= KIND_NONE;
      stage3_kind <= KIND_NONE;
    end else if (advance) begin
      stage1_kind <= issue_kind;
      stage2_kind <= stage1_kind;
      stage3_kind <= stage2_kind;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      stage1_word <= issue_word;
      stage1_first <= issue_first;
      stage1_last <= last_row;
      stage2_word <= stage1_word;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage3_word <= stage2_word;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
    end
  end

  // Decode the next event a cycle ahead, so that the accumulate sees only registered selects
  wire next_m = stage3_kind == KIND_M;
  wire next_mq = stage3_kind == KIND_MQ;
  wire next_ab = stage3_kind == KIND_AB;
  wire next_low_word = stage3_word <= 3'd3;
  wire next_top_word = stage3_word == 3'd7;
  wire next_word1 = stage3_word == 3'd1;
  wire next_low_ab = next_ab & next_low_word;
  wire [2:0] next_read_index = next_m ? 3'd0 : stage3_word;
  wire [5:0] next_word_match;

  genvar position;

  generate
    for (position = 0; position < 6; position = position + 1) begin : gen_word_match
      assign next_word_match[position] = stage3_word == position + 1;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      write_m <= 1'b0;
      write_partial <= 1'b0;
      write_carry <= 1'b0;
      write_word <= 6'd0;
      write_top <= 1'b0;
      final_event <= 1'b0;
    end else if (advance) begin
      write_m <= next_m;
      write_partial <= next_mq;
      write_carry <= next_mq | next_ab & ~next_top_word;
      write_word <= {6{next_ab}} & next_word_match;
      write_top <= next_ab & next_top_word;
      final_event <= next_ab & next_top_word & stage3_last;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      select_partial <= {2{next_low_ab}};
      select_t <= {2{{8{~next_low_ab & ~stage3_first}} & (8'd1 << next_read_index)}};
      low_ones <= {2{next_m}};
      low_word0 <= {2{next_mq & next_word1}};
      low_carry <= {2{~next_m & ~(next_mq & next_word1) & ~next_low_ab}};
      high_m <= {2{next_ab & next_top_word}};
    end
  end

  // Pick the four addends
  reg [31:0] base;
  integer    word;

  always @(*) begin
    base = {{16{select_partial[1]}}, {16{select_partial[0]}}} & partial_word;
    for (word = 0; word < 8; word = word + 1) begin
      base = base | {{16{select_t[8 + word]}}, {16{select_t[word]}}} & t_all[32 * word +: 32];
    end
  end

  wire [32:0] low_ones_mask = {{17{low_ones[1]}}, {16{low_ones[0]}}};
  wire [32:0] low_word0_mask = {{17{low_word0[1]}}, {16{low_word0[0]}}};
  wire [32:0] low_carry_mask = {{17{low_carry[1]}}, {16{low_carry[0]}}};
  wire [32:0] low_addend = low_ones_mask & 33'h0ffffffff | low_word0_mask & word0_carry | low_carry_mask & carry;
  wire [64:0] high_carry_mask = {{17{select_partial[1]}}, {48{select_partial[0]}}};
  wire [64:0] high_m_mask = {{19{high_m[1]}}, {46{high_m[0]}}};
  wire [64:0] high_addend = high_carry_mask & {carry, 32'd0} | high_m_mask & {3'd0, m_previous, 30'd0};

  // Add one product into the running sum
  // The carry never exceeds 2^32 + q1 for this modulus, so 33 bits hold it and the sum
  // never reaches 2^65. The compression below drops its carries out of bit 64 for that reason.

  // Compress the four addends to two, base last
  wire [64:0] product_term = {1'd0, product};
  wire [64:0] low_term = {32'd0, low_addend};
  wire [64:0] base_term = {33'd0, base};
  wire [64:0] first_sum = product_term ^ low_term ^ high_addend;
  wire [64:0] first_majority = product_term & low_term | product_term & high_addend | low_term & high_addend;
  wire [64:0] first_carry = {first_majority[63:0], 1'b0};
  wire [64:0] second_sum = first_sum ^ first_carry ^ base_term;
  wire [64:0] second_majority = first_sum & first_carry | first_sum & base_term | first_carry & base_term;
  wire [64:0] second_carry = {second_majority[63:0], 1'b0};

  // Add the two words with a Sklansky prefix tree
  // The tree is written out because synthesis built a slower adder here than placement could close.
  localparam PREFIX_LEVELS = 7;

  wire [65 * (PREFIX_LEVELS + 1) - 1:0] group_generate;
  wire [65 * (PREFIX_LEVELS + 1) - 1:0] group_propagate;
  wire [64:0] half_sum = second_sum ^ second_carry;

  assign group_generate[64:0] = second_sum & second_carry;
  assign group_propagate[64:0] = half_sum;

  genvar prefix_level;
  genvar bit_index;

  generate
    for (prefix_level = 0; prefix_level < PREFIX_LEVELS; prefix_level = prefix_level + 1) begin : gen_prefix
      for (bit_index = 0; bit_index < 65; bit_index = bit_index + 1) begin : gen_bit
        localparam HERE = 65 * prefix_level + bit_index;
        localparam NEXT = HERE + 65;
        localparam SOURCE = 65 * prefix_level + ((bit_index >> prefix_level) << prefix_level) - 1;

        if ((bit_index >> prefix_level) % 2 == 1) begin : gen_merge
          assign group_generate[NEXT] = group_generate[HERE] | group_propagate[HERE] & group_generate[SOURCE];
          assign group_propagate[NEXT] = group_propagate[HERE] & group_propagate[SOURCE];
        end else begin : gen_keep
          assign group_generate[NEXT] = group_generate[HERE];
          assign group_propagate[NEXT] = group_propagate[HERE];
        end
      end
    end
  endgenerate

  wire [64:0] carries = group_generate[65 * PREFIX_LEVELS +: 65];
  wire [64:0] total = half_sum ^ {carries[63:0], 1'b0};

  // Keep m and the carry out of word 0
  // With q0 = 1 and -1/q = 0xFFFFFFFF mod 2^32, adding 0xFFFFFFFF gives the carry out of
  // word 0 directly, and m = -(t0 + a0*bi) is the complement of the low word.
  clock_gate u_m_gate (
    .clk         (clk),
    .enable      (advance & write_m),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always @(posedge m_clk) begin
    m_next <= ~total[31:0];
    m_previous <= m_next;
    word0_carry <= total[64:32];
  end

  // Hold the low word between the two products of words 1 to 3
  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (advance & write_partial),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    partial_word <= total[31:0];
  end

  // Carry to the next word
  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (advance & write_carry),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always @(posedge carry_clk) begin
    carry <= total[64:32];
  end

  // Write t shifted down one word, t[j-1] from the product a_j * b_i
  genvar index;

  generate
    for (index = 0; index < 6; index = index + 1) begin : gen_t_word
      reg  [31:0] value;
      wire        word_clk;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (advance & write_word[index]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        value <= total[31:0];
      end

      assign t_all[32 * index +: 32] = value;
    end
  endgenerate

  clock_gate u_top_words_gate (
    .clk         (clk),
    .enable      (advance & write_top),
    .test_enable (scan_en),
    .gated_clk   (top_words_clk)
  );

  always @(posedge top_words_clk) begin
    t_word6 <= total[31:0];
    t_word7 <= total[63:32];
  end

  assign t_all[255:192] = {t_word7, t_word6};

  // Flag the last product of the last row
  always @(posedge clk) begin
    if (reset) begin
      final_pending <= 1'b0;
    end else if (advance) begin
      final_pending <= final_event;
    end
  end

  // Compare the low half with q a cycle early
  // Words 0 to 3 are final once the last event of the product starts, and the next write
  // to word 0 lands two cycles after final_pending, so the registered borrow stays valid.
  always @(posedge clk) begin
    if (advance & final_event) begin
      final_low_borrow <= t_all[127:0] < MODULUS[127:0];
    end
  end

  // Subtract q once, since t < 2q
  // With q = 2^254 + (q mod 2^128), t >= q follows from the top bits and the low borrow.
  wire         subtract = t_all[255] | t_all[254] & (|t_all[253:128] | ~final_low_borrow);
  wire [127:0] reduced_low = t_all[127:0] - MODULUS[127:0];
  wire [127:0] reduced_high = t_all[255:128] - MODULUS[255:128] - {127'd0, final_low_borrow};
  wire [255:0] final_value = subtract ? {reduced_high, reduced_low} : t_all;
  wire         final_load = final_pending & advance;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (final_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result <= final_value;
    result_tag <= final_tag;
  end

  always @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (final_load) begin
      result_valid <= 1'b1;
    end else if (out_ready) begin
      result_valid <= 1'b0;
    end
  end

  assign out_valid = result_valid;
  assign out_result = result;
  assign out_tag = result_tag;

endmodule
