// One window's feature sum, leaf choice and stage score.
module fde_lane (
    input clk,
    input enable,
    input test_mode,
    input norm_load,
    input [15:0] norm_in,
    input [17:0] value_1,
    input [17:0] value_0,
    input accumulate_first,
    input [4:0] coefficient_1,
    input [4:0] coefficient_0,
    input [15:0] threshold,
    input compare,
    input compare_stage_first,
    input [11:0] leaf_left,
    input [11:0] leaf_right,
    input [21:0] need_left,
    input [21:0] need_right,
    output reg pass,
    output reg [20:0] score
);

// LANE CLOCK
wire lane_clk;

fde_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_mode(test_mode),
    .gated_clk(lane_clk)
);

// WINDOW NORM
reg [15:0] norm;

always @(posedge lane_clk) begin
    if (norm_load)
        norm <= norm_in;
end

// LOCAL CONTROLS
// The broadcast controls arrive a stage early and are held in each lane, which keeps their fanout
// local to the lane's arithmetic.
reg first;
reg [4:0] code_1;
reg [4:0] code_0;
reg [15:0] threshold_held;

always @(posedge lane_clk) begin
    first <= accumulate_first;
    code_1 <= coefficient_1;
    code_0 <= coefficient_0;
    threshold_held <= threshold;
end

// CORNER TERMS
// A coefficient comes as its sign, a first term of the value times 1, 2 or 4 and a second term
// of 0, 2 or 8 times the value, which covers the magnitudes 1, 2, 3, 4 and 9.
wire negative_1 = code_1[4];
wire negative_0 = code_0[4];

reg [17:0] first_1;
reg [17:0] second_1;
reg [17:0] first_0;
reg [17:0] second_0;

always @(*) begin
    case (code_1[3:2])
        2'd1: first_1 = {value_1[16:0], 1'b0};
        2'd2: first_1 = {value_1[15:0], 2'b0};
        default: first_1 = value_1;
    endcase
    case (code_1[1:0])
        2'd1: second_1 = {value_1[16:0], 1'b0};
        2'd2: second_1 = {value_1[14:0], 3'b0};
        default: second_1 = 18'd0;
    endcase
    case (code_0[3:2])
        2'd1: first_0 = {value_0[16:0], 1'b0};
        2'd2: first_0 = {value_0[15:0], 2'b0};
        default: first_0 = value_0;
    endcase
    case (code_0[1:0])
        2'd1: second_0 = {value_0[16:0], 1'b0};
        2'd2: second_0 = {value_0[14:0], 3'b0};
        default: second_0 = 18'd0;
    endcase
end

// FEATURE SUM
// A negated pair is added as its two complements plus two.
reg [17:0] sum;

wire [17:0] sum_base = first ? 18'd0 : sum;
wire [17:0] term_1 = first_1 ^ {18{negative_1}};
wire [17:0] term_2 = second_1 ^ {18{negative_1}};
wire [17:0] term_3 = first_0 ^ {18{negative_0}};
wire [17:0] term_4 = second_0 ^ {18{negative_0}};
wire [17:0] correction = {15'd0, negative_1 & negative_0, negative_1 ^ negative_0, 1'b0};

always @(posedge lane_clk) begin
    sum <= sum_base + term_1 + term_2 + term_3 + term_4 + correction;
end

// THRESHOLD TIMES NORM
// The product is kept in carry-save form. Each radix-4 Booth digit of the norm gives a row of the
// threshold times 0, 1 or 2, complemented when the digit is positive, so that the rows add up to
// minus the product. Row signs are stored inverted, and ROW_BIAS restores them together with the
// sign of the feature term in the compare.
localparam [33:0] ROW_BIAS = 34'h153560000;

function [67:0] compress;
    input [33:0] first_row;
    input [33:0] second_row;
    input [33:0] third_row;
    begin
        compress = {(first_row[32:0] & second_row[32:0]) | (first_row[32:0] & third_row[32:0]) | (second_row[32:0] & third_row[32:0]), 1'b0, first_row ^ second_row ^ third_row};
    end
endfunction

wire [17:0] threshold_once = {{2{threshold_held[15]}}, threshold_held};
wire [17:0] threshold_twice = {threshold_held[15], threshold_held, 1'b0};
wire [18:0] norm_bits = {2'd0, norm, 1'b0};
wire [33:0] row [0:9];
wire [16:0] row_ones;

genvar digit;
generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : g_row
        wire [2:0] bits = norm_bits[2*digit +: 3];
        wire one = bits[1] ^ bits[0];
        wire two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
        wire positive = !bits[2] & (bits[1] | bits[0]);
        wire [17:0] magnitude = one ? threshold_once : two ? threshold_twice : 18'd0;
        wire [17:0] value = magnitude ^ {18{positive}};

        assign row[digit] = {16'd0, ~value[17], value[16:0]} << (2 * digit);
        assign row_ones[2*digit] = positive;
        if (digit < 8) begin : g_gap
            assign row_ones[2*digit+1] = 1'b0;
        end
    end
endgenerate

assign row[9] = ROW_BIAS | {17'd0, row_ones};

wire [67:0] level_1 = compress(row[0], row[1], row[2]);
wire [67:0] level_2 = compress(row[3], row[4], row[5]);
wire [67:0] level_3 = compress(row[6], row[7], row[8]);
wire [67:0] level_4 = compress(level_1[33:0], level_1[67:34], level_2[33:0]);
wire [67:0] level_5 = compress(level_2[67:34], level_3[33:0], level_3[67:34]);
wire [67:0] level_6 = compress(level_4[33:0], level_4[67:34], level_5[33:0]);
wire [67:0] level_7 = compress(level_6[33:0], level_6[67:34], level_5[67:34]);
wire [67:0] level_8 = compress(level_7[33:0], level_7[67:34], row[9]);

reg [33:0] product_sum;
reg [33:0] product_carry;

always @(posedge lane_clk) begin
    product_sum <= level_8[33:0];
    product_carry <= level_8[67:34];
end

// LEAF, STAGE SCORE AND PASS
// Only the sign of 256 F minus the product is kept. Both leaves are added and tested beside that
// compare, which then selects one; the tests use the stage threshold minus each leaf, which the
// sequencer forms once for all lanes.
/* verilator lint_off UNUSEDSIGNAL */
wire [33:0] difference = product_sum + product_carry + {8'd0, ~sum[17], sum[16:0], 8'd0};
/* verilator lint_on UNUSEDSIGNAL */
wire below = difference[33];

wire [20:0] score_base = compare_stage_first ? 21'd0 : score;
wire [20:0] score_left = score_base + {{9{leaf_left[11]}}, leaf_left};
wire [20:0] score_right = score_base + {{9{leaf_right[11]}}, leaf_right};
wire pass_left = $signed({score_base[20], score_base}) >= $signed(need_left);
wire pass_right = $signed({score_base[20], score_base}) >= $signed(need_right);

always @(posedge lane_clk) begin
    if (compare) begin
        score <= below ? score_left : score_right;
        pass <= below ? pass_left : pass_right;
    end
end

endmodule
