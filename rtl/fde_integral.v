// Integral generator that turns the pixel stream into upright and tilted integral rows.
module fde_integral (
    input clk,
    input rst_n,
    input test_mode,
    input pix_valid,
    output reg pix_ready,
    input [31:0] pix_data,
    input pix_first,
    input pix_last,
    output reg tile_start,
    output reg [3:0] tile_scale,
    output reg [10:0] tile_origin,
    output reg [6:0] tile_width,
    output reg [9:0] tile_rows,
    input [10:0] row_limit,
    input tile_done,
    output [10:0] rows_written,
    output reg framing_error,
    output reg write_valid,
    output [4:0] write_slot,
    output reg [3:0] write_beat,
    output reg [9:0] write_row,
    output [127:0] write_upright,
    output [127:0] write_tilted
);

localparam HEADER = 2'd0;
localparam PIXELS = 2'd1;
localparam DRAIN = 2'd2;

// STREAM CONTROL
reg [1:0] state;
reg [3:0] beat;                 // beat of the next pixel beat in its row
reg [9:0] row;                  // row of the next pixel beat
reg done_seen;
reg beat_valid;
reg sum_valid;
reg low_valid;

wire accept = pix_valid && pix_ready;
wire header_accept = accept && state == HEADER && pix_first;
wire pixel_accept = accept && state == PIXELS;
wire row_end = beat == 4'd15;
wire [10:0] next_row = {1'b0, row} + 11'd1;
wire tile_end = row_end && next_row[9:0] == tile_rows;
wire empty_tile = pix_data[31:22] == 10'd0;
wire header_fault = !pix_first || pix_last;
wire pixel_fault = pix_first || pix_last != tile_end;

// The beat counters are not cleared by a header because every tile ends on a row boundary.
// A new header waits for the pipeline to empty, so the writes of a tile never follow the
// next tile_start.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= HEADER;
        pix_ready <= 1'b0;
        beat <= 4'd0;
        row <= 10'd0;
    end
    else begin
        case (state)
            PIXELS: begin
                if (pixel_accept) begin
                    beat <= beat + 4'd1;
                end
                if (pixel_accept && row_end) begin
                    row <= next_row[9:0];
                end

                if (pixel_accept && tile_end) begin
                    state <= DRAIN;
                    pix_ready <= 1'b0;
                end
                else if (pixel_accept && row_end) begin
                    pix_ready <= next_row < row_limit;
                end
                else begin
                    pix_ready <= {1'b0, row} < row_limit;
                end
            end

            DRAIN: begin
                if ((done_seen || tile_done) && !(beat_valid || sum_valid || low_valid)) begin
                    state <= HEADER;
                    pix_ready <= 1'b1;
                end
            end

            default: begin
                if (header_accept) begin
                    row <= 10'd0;
                    state <= empty_tile ? DRAIN : PIXELS;
                    pix_ready <= !empty_tile;
                end
                else begin
                    pix_ready <= 1'b1;
                end
            end
        endcase
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        done_seen <= 1'b0;
        tile_start <= 1'b0;
        framing_error <= 1'b0;
        beat_valid <= 1'b0;
        sum_valid <= 1'b0;
        low_valid <= 1'b0;
        write_valid <= 1'b0;
        write_beat <= 4'd0;
        write_row <= 10'd0;
    end
    else begin
        if (header_accept) begin
            done_seen <= 1'b0;
        end
        else if (tile_done) begin
            done_seen <= 1'b1;
        end

        tile_start <= header_accept;
        framing_error <= accept && (state == PIXELS ? pixel_fault : header_fault);
        beat_valid <= pixel_accept;
        sum_valid <= beat_valid;
        low_valid <= sum_valid;
        write_valid <= low_valid;

        if (write_valid) begin
            write_beat <= write_beat + 4'd1;
        end
        if (header_accept) begin
            write_row <= 10'd0;
        end
        else if (write_valid && write_beat == 4'd15) begin
            write_row <= write_row + 10'd1;
        end
    end
end

assign rows_written = {1'b0, write_row};
assign write_slot = write_row[4:0];

// TILE HEADER
always @(posedge clk) begin
    if (header_accept) begin
        tile_scale <= pix_data[3:0];
        tile_origin <= pix_data[14:4];
        tile_width <= pix_data[21] ? 7'd64 : pix_data[21:15];
        tile_rows <= pix_data[31:22];
    end
end

// BEAT REGISTER
reg [31:0] beat_pixels;
reg beat_first_row;
reg beat_left_edge;
reg beat_right_edge;
reg beat_penultimate;

always @(posedge clk) begin
    beat_pixels <= pix_data;
    beat_first_row <= row == 10'd0;
    beat_left_edge <= beat == 4'd0;
    beat_right_edge <= beat == 4'd15;
    beat_penultimate <= beat == 4'd14;
end

// PREFIX SUMS
// Sums of the pixels of the beat up to each column, one cycle ahead of the integrals.
wire [9:0] pixel_0 = {2'd0, beat_pixels[7:0]};
wire [9:0] pixel_1 = {2'd0, beat_pixels[15:8]};
wire [9:0] pixel_2 = {2'd0, beat_pixels[23:16]};
wire [9:0] pixel_3 = {2'd0, beat_pixels[31:24]};
wire [9:0] pair_low = pixel_0 + pixel_1;
wire [9:0] pair_high = pixel_2 + pixel_3;

reg [31:0] sum_pixels;
reg [39:0] sum_prefix;
reg sum_first_row;
reg sum_left_edge;
reg sum_right_edge;
reg sum_penultimate;

always @(posedge clk) begin
    sum_pixels <= beat_pixels;
    sum_prefix <= {pair_low + pair_high, pair_low + pixel_2, pair_low, pixel_0};
    sum_first_row <= beat_first_row;
    sum_left_edge <= beat_left_edge;
    sum_right_edge <= beat_right_edge;
    sum_penultimate <= beat_penultimate;
end

// ROW HISTORY
// Every integral is added in two 9-bit halves, the low half in one cycle and the high half
// in the next, to keep carry chains short. Each half has its own 16-beat history that is
// read and shifted in the same cycle, so the oldest word is always the beat above the one
// being computed and the next word is the beat above and to the right.
wire low_clk;
wire high_clk;

fde_clock_gate u_low_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_mode(test_mode),
    .gated_clk(low_clk)
);

fde_clock_gate u_high_gate (
    .clk(clk),
    .enable(low_valid),
    .test_mode(test_mode),
    .gated_clk(high_clk)
);

reg [575:0] upright_low_history;    // I(x, y - 1)
reg [575:0] tilted_low_history;     // T(x, y - 1)
reg [575:0] older_low_history;      // T(x, y - 2) - p(x, y - 1)
reg [575:0] upright_high_history;
reg [575:0] tilted_high_history;
reg [575:0] older_high_history;
reg [8:0] row_low;                  // pixels of the row left of the beat
reg [4:0] row_high;
reg [8:0] behind_low_word;          // T(4k - 1, y - 1)
reg [8:0] behind_high_word;
reg [8:0] ahead_low_word;           // T(4k + 4, y - 1)
reg [8:0] ahead_high_word;
reg [7:0] left_pixel;               // p(0, y - 1)
reg [7:0] right_pixel;              // p(63, y - 1)

genvar column;

// LOW HALF
// At columns 0 and 63 the outside value T(-1, y - 1) = T(0, y - 2) cancels the older term
// and leaves the pixel of the previous row, so only those two pixels are kept for the edges.
// The outside neighbours of the next beat are chosen when the history shifts, which keeps
// the edge multiplexers out of the adders.
// One copy of the first-row flag for each pixel column masks that column's
// words: a single flag drove 126 mask gates through four buffers, about
// 1 ns of the integral's worst path at ss (design review DR25).
reg [3:0] sum_first_row_copy;
generate
    for (column = 0; column < 4; column = column + 1) begin : sum_first_row_copies
        (* keep *)
        always @(posedge clk) begin
            sum_first_row_copy[column] <= beat_first_row;
        end
    end
endgenerate

wire [35:0] upright_above_low;
wire [35:0] tilted_above_low;
wire [35:0] older_above_low;
wire [8:0] behind_low = sum_first_row_copy[0] ? 9'd0 : behind_low_word;
wire [8:0] ahead_low = sum_first_row_copy[3] ? 9'd0 : ahead_low_word;
wire [53:0] neighbours_low = {ahead_low, tilted_above_low, behind_low};

generate
    for (column = 0; column < 4; column = column + 1) begin : low_masks
        wire edge_zero = (column == 0 && sum_left_edge) || (column == 3 && sum_right_edge);
        assign upright_above_low[9 * column +: 9] = sum_first_row_copy[column] ? 9'd0 : upright_low_history[9 * column +: 9];
        assign tilted_above_low[9 * column +: 9] = sum_first_row_copy[column] ? 9'd0 : tilted_low_history[9 * column +: 9];
        assign older_above_low[9 * column +: 9] = sum_first_row_copy[column] || edge_zero ? 9'd0 : older_low_history[9 * column +: 9];
    end
endgenerate

wire [8:0] row_before_low = sum_left_edge ? 9'd0 : row_low;
wire [10:0] row_sum = {2'd0, row_before_low} + {1'd0, sum_prefix[39:30]};

wire [35:0] upright_next_low;
wire [35:0] tilted_next_low;
wire [35:0] older_next_low;
wire [7:0] upright_carry_next;
wire [7:0] tilted_carry_next;
wire [3:0] older_carry_next;

reg [35:0] low_upright;
reg [35:0] low_tilted;
reg [7:0] upright_carry;
reg [7:0] tilted_carry;
reg [3:0] older_carry;
reg [1:0] row_carry;
reg [31:0] low_pixels;
reg low_left_edge;
reg low_right_edge;
reg low_penultimate;

generate
    for (column = 0; column < 4; column = column + 1) begin : low_columns
        wire [7:0] pixel = sum_pixels[8 * column +: 8];
        wire [10:0] upright_sum = {2'd0, upright_above_low[9 * column +: 9]} + {2'd0, row_before_low} + {1'd0, sum_prefix[10 * column +: 10]};
        wire [10:0] tilted_sum = {2'd0, neighbours_low[9 * column +: 9]} + {2'd0, neighbours_low[9 * column + 18 +: 9]} + {2'd0, ~older_above_low[9 * column +: 9]} + {3'd0, pixel} + 11'd1;
        wire [9:0] older_sum = {1'd0, tilted_above_low[9 * column +: 9]} + {2'b01, ~pixel} + 10'd1;

        assign upright_next_low[9 * column +: 9] = upright_sum[8:0];
        assign tilted_next_low[9 * column +: 9] = tilted_sum[8:0];
        assign older_next_low[9 * column +: 9] = older_sum[8:0];
        assign upright_carry_next[2 * column +: 2] = upright_sum[10:9];
        assign tilted_carry_next[2 * column +: 2] = tilted_sum[10:9];
        assign older_carry_next[column] = older_sum[9];
    end
endgenerate

always @(posedge low_clk) begin
    upright_low_history <= {upright_next_low, upright_low_history[575:36]};
    tilted_low_history <= {tilted_next_low, tilted_low_history[575:36]};
    older_low_history <= {older_next_low, older_low_history[575:36]};
    row_low <= row_sum[8:0];
    behind_low_word <= sum_right_edge ? {1'b0, left_pixel} : tilted_low_history[35:27];
    ahead_low_word <= sum_penultimate ? {1'b0, right_pixel} : tilted_low_history[80:72];
    if (sum_left_edge) begin
        left_pixel <= sum_pixels[7:0];
    end
    if (sum_right_edge) begin
        right_pixel <= sum_pixels[31:24];
    end

    low_upright <= upright_next_low;
    low_tilted <= tilted_next_low;
    upright_carry <= upright_carry_next;
    tilted_carry <= tilted_carry_next;
    older_carry <= older_carry_next;
    row_carry <= row_sum[10:9];
    low_pixels <= sum_pixels;
    low_left_edge <= sum_left_edge;
    low_right_edge <= sum_right_edge;
    low_penultimate <= sum_penultimate;
end

// FIRST-ROW FLAG, ONE COPY FOR EACH PIXEL COLUMN
// Each pixel column's history words are written to their own bank, so the
// four columns lie apart on the die. One flag register for all four was
// wired through about 3.4 mm of buffers and missed setup at ss by 1.5 ns
// (design review DR22). Each column gets a copy of its own, and keep
// stops synthesis from merging the copies back into one register.
reg [3:0] low_first_row;
generate
    for (column = 0; column < 4; column = column + 1) begin : first_row_copies
        (* keep *)
        always @(posedge low_clk) begin
            low_first_row[column] <= sum_first_row;
        end
    end
endgenerate

// HIGH HALF
// The edge pixels have no high half, so the outside neighbours are zero here.
// The behind word feeds column 0 and the ahead word column 3.
wire [35:0] upright_above_high;
wire [35:0] tilted_above_high;
wire [35:0] older_above_high;
wire [8:0] behind_high = low_first_row[0] ? 9'd0 : behind_high_word;
wire [8:0] ahead_high = low_first_row[3] ? 9'd0 : ahead_high_word;
wire [53:0] neighbours_high = {ahead_high, tilted_above_high, behind_high};

generate
    for (column = 0; column < 4; column = column + 1) begin : high_masks
        wire edge_zero = (column == 0 && low_left_edge) || (column == 3 && low_right_edge);
        assign upright_above_high[9 * column +: 9] = low_first_row[column] ? 9'd0 : upright_high_history[9 * column +: 9];
        assign tilted_above_high[9 * column +: 9] = low_first_row[column] ? 9'd0 : tilted_high_history[9 * column +: 9];
        assign older_above_high[9 * column +: 9] = low_first_row[column] || edge_zero ? 9'd0 : older_high_history[9 * column +: 9];
    end
endgenerate

wire [4:0] row_before_high = low_left_edge ? 5'd0 : row_high;

wire [35:0] upright_next_high;
wire [35:0] tilted_next_high;
wire [35:0] older_next_high;

reg [35:0] write_upright_low;
reg [35:0] write_tilted_low;
reg [31:0] write_pixels;

generate
    for (column = 0; column < 4; column = column + 1) begin : high_columns
        assign upright_next_high[9 * column +: 9] = upright_above_high[9 * column +: 9] + {4'd0, row_before_high} + {7'd0, upright_carry[2 * column +: 2]};
        assign tilted_next_high[9 * column +: 9] = neighbours_high[9 * column +: 9] + neighbours_high[9 * column + 18 +: 9] + ~older_above_high[9 * column +: 9] + {7'd0, tilted_carry[2 * column +: 2]};
        assign older_next_high[9 * column +: 9] = tilted_above_high[9 * column +: 9] + 9'h1ff + {8'd0, older_carry[column]};

        assign write_upright[32 * column +: 32] = {6'd0, write_pixels[8 * column +: 8], upright_high_history[540 + 9 * column +: 9], write_upright_low[9 * column +: 9]};
        assign write_tilted[32 * column +: 32] = {14'd0, tilted_high_history[540 + 9 * column +: 9], write_tilted_low[9 * column +: 9]};
    end
endgenerate

// The newest high-half word is the write data of the band store.
always @(posedge high_clk) begin
    upright_high_history <= {upright_next_high, upright_high_history[575:36]};
    tilted_high_history <= {tilted_next_high, tilted_high_history[575:36]};
    older_high_history <= {older_next_high, older_high_history[575:36]};
    row_high <= row_before_high + {3'd0, row_carry};
    behind_high_word <= low_right_edge ? 9'd0 : tilted_high_history[35:27];
    ahead_high_word <= low_penultimate ? 9'd0 : tilted_high_history[80:72];

    write_upright_low <= low_upright;
    write_tilted_low <= low_tilted;
    write_pixels <= low_pixels;
end

endmodule
