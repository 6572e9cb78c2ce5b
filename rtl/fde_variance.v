// Window normalization from column sums of pixels and of their squares.
module fde_variance #(
    parameter LANES = 2
) (
    input clk,
    input rst_n,
    input test_mode,
    input tile_start,
    input tile_run,
    input [6:0] tile_width,
    input [9:0] tile_rows,
    input tile_stop,
    input write_valid,
    input [9:0] write_row,
    input [3:0] write_beat,
    input [127:0] write_upright,
    input [10:0] rows_written,
    output reg variance_read,
    output reg [8:0] variance_address,
    input variance_grant,
    input [31:0] variance_pixels,
    output norms_ready,
    output [16*LANES-1:0] norms,
    input norms_take
);

// 3:2 compressor on 32-bit rows, carry in the upper half
function [63:0] carry_save;
    input [31:0] first;
    input [31:0] second;
    input [31:0] third;
    reg [31:0] majority;
    begin
        majority = (first & second) | (first & third) | (second & third);
        carry_save = {majority[30:0], 1'b0, first ^ second ^ third};
    end
endfunction

// Six rows to carry-save form in three levels
function [63:0] compress_six;
    input [31:0] first;
    input [31:0] second;
    input [31:0] third;
    input [31:0] fourth;
    input [31:0] fifth;
    input [31:0] sixth;
    reg [63:0] left;
    reg [63:0] right;
    reg [63:0] middle;
    begin
        left = carry_save(first, second, third);
        right = carry_save(fourth, fifth, sixth);
        middle = carry_save(left[31:0], left[63:32], right[31:0]);
        compress_six = carry_save(middle[31:0], middle[63:32], right[63:32]);
    end
endfunction

// Carry-select adder, sum in bits 31:0 and carry out in bit 32. Synthesis
// turns a plain adder into a ripple chain wherever the cycle allows one, so
// every adder wider than a chunk goes through here. Each 6-bit chunk forms
// a + b + 1 as ~(~a + ~b), which keeps its two adders from being merged.
function [32:0] add_select;
    input [31:0] first;
    input [31:0] second;
    input carry_in;
    reg [35:0] first_wide;
    reg [35:0] second_wide;
    reg [35:0] total;
    reg [6:0] plain;
    reg [6:0] inverted;
    reg carry;
    integer chunk;
    begin
        first_wide = {4'd0, first};
        second_wide = {4'd0, second};
        carry = carry_in;
        for (chunk = 0; chunk < 36; chunk = chunk + 6) begin
            plain = {1'b0, first_wide[chunk +: 6]} + {1'b0, second_wide[chunk +: 6]};
            inverted = {1'b0, ~first_wide[chunk +: 6]} + {1'b0, ~second_wide[chunk +: 6]};
            total[chunk +: 6] = carry ? ~inverted[5:0] : plain[5:0];
            carry = carry ? !inverted[6] : plain[6];
        end
        add_select = total[32:0];
    end
endfunction

// TILE
reg active;
reg [3:0] last_group;
reg [3:0] last_block;           // block of column W - 1
reg [9:0] last_row;

wire restart = tile_start || tile_stop;
wire [6:0] width_past_window = tile_width - 7'd20;
wire [6:0] width_last_column = tile_width - 7'd1;

always @(posedge clk) begin
    if (tile_start) begin
        last_group <= width_past_window[5:2];
        last_block <= width_last_column[5:2];
        last_row <= tile_rows - 10'd20;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active <= 1'b0;
    end else if (restart) begin
        active <= tile_start && tile_run;
    end
end

// DECLARATIONS
reg rows_ready;                 // rows 0 to 19 are in the column sums

reg [9:0] update_row;           // the update makes window row update_row + 1
reg [4:0] update_block;         // next block to read
reg update_new;                 // next read is row update_row + 20
reg [4:0] update_commit;        // blocks written for update_row + 1
reg pending_old;                // read sampled by the banks at the last edge
reg pending_new;
reg [3:0] pending_block;
reg arrive_old;                 // its data is on variance_pixels
reg arrive_new;
reg [3:0] arrive_block;

reg pixel_valid;
reg pixel_subtract;
reg pixel_update;
reg pixel_clear;                // row 0 replaces the sums
reg pixel_rows_done;            // beat 15 of row 19
reg [3:0] pixel_block;
reg [31:0] pixels;

reg [15:0] column_enable;
reg column_subtract;
reg column_update;
reg column_rows_done;
reg [3:0] column_block;
reg [51:0] block_sums;          // column block read in the last cycle
reg [83:0] block_squares;
reg block_first;                // block g of the group
reg block_middle;               // blocks g+1 to g+4
reg block_last;                 // block g+5, hands the group over

reg [9:0] sum_row;
reg [3:0] sum_group;
reg [3:0] sum_block;
reg [2:0] sum_offset;           // blocks g to g+5
reg sum_reading;
reg sum_pending;                // groups of the tile remain to be summed
reg window_full;                // window sums wait for the radicand stage

reg radicand_busy;
reg [3:0] radicand_count;
reg radicand_full;              // radicands wait for the square roots
reg sqrt_busy;
reg [2:0] sqrt_count;
reg norms_valid;
wire radicand_start;
wire sqrt_start;
wire sqrt_final;                // the square roots take the block's last radicands

wire [831:0] column_sums;       // 64 x 13 bits
wire [1343:0] column_squares;   // 64 x 21 bits
wire [51:0] next_sums;
wire [83:0] next_squares;

// PIXELS
// Generator pixels and band reads are registered before they are squared,
// because the band data comes from capture flops beside the far banks.
wire build_write = active && write_valid && write_row < 10'd20;
wire [31:0] write_pixels = {write_upright[121:114], write_upright[89:82], write_upright[57:50], write_upright[25:18]};

always @(posedge clk) begin
    pixels <= build_write ? write_pixels : variance_pixels;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pixel_valid <= 1'b0;
        pixel_subtract <= 1'b0;
        pixel_update <= 1'b0;
        pixel_clear <= 1'b0;
        pixel_rows_done <= 1'b0;
        pixel_block <= 4'd0;
    end else if (restart) begin
        pixel_valid <= 1'b0;
        pixel_update <= 1'b0;
        pixel_rows_done <= 1'b0;
    end else begin
        pixel_valid <= build_write || arrive_old || arrive_new;
        pixel_subtract <= arrive_old;
        pixel_update <= arrive_new;
        pixel_clear <= build_write && write_row == 10'd0;
        pixel_rows_done <= build_write && write_row == 10'd19 && write_beat == 4'd15;
        pixel_block <= build_write ? write_beat : arrive_block;
    end
end

// COLUMN READ
// Pixel writes and window sums share one read port. Two writes to one block
// are always at least two cycles apart, so a read never misses a write.
wire [3:0] read_block = pixel_valid ? pixel_block : sum_block;
wire [51:0] read_sums = column_sums[52*read_block +: 52];
wire [83:0] read_squares = column_squares[84*read_block +: 84];
wire window_free;
wire sum_start;
wire sum_last = sum_offset == 3'd5;
wire sum_read = (sum_start || sum_reading) && !pixel_valid && (!sum_last || window_free);

always @(posedge clk) begin
    if (pixel_valid && pixel_clear) begin
        block_sums <= 52'd0;
        block_squares <= 84'd0;
    end else begin
        block_sums <= read_sums;
        block_squares <= read_squares;
    end
    block_first <= sum_read && sum_offset == 3'd0;
    block_middle <= sum_read && sum_offset != 3'd0 && !sum_last;
end

// COLUMN WRITES
genvar column;
generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
        wire [7:0] pixel = pixels[8*column +: 8];
        reg [15:0] square;
        integer high;
        integer low;

        // each cross product once, doubled by its position
        always @(*) begin
            square = 16'd0;
            for (high = 0; high < 8; high = high + 1) begin
                square = square + ({15'd0, pixel[high]} << (2 * high));
                for (low = 0; low < high; low = low + 1) begin
                    square = square + ({15'd0, pixel[high] & pixel[low]} << (high + low + 1));
                end
            end
        end
        reg [12:0] pixel_term;
        reg [20:0] square_term;

        // a subtract adds the complement and a carry below bit 0
        always @(posedge clk) begin
            pixel_term <= {5'd0, pixel} ^ {13{pixel_subtract}};
            square_term <= {5'd0, square} ^ {21{pixel_subtract}};
        end

        wire [32:0] pixel_total = add_select({19'd0, block_sums[13*column +: 13]}, {19'd0, pixel_term}, column_subtract);
        wire [32:0] square_total = add_select({11'd0, block_squares[21*column +: 21]}, {11'd0, square_term}, column_subtract);
        assign next_sums[13*column +: 13] = pixel_total[12:0];
        assign next_squares[21*column +: 21] = square_total[20:0];
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        column_enable <= 16'd0;
        column_subtract <= 1'b0;
        column_update <= 1'b0;
        column_rows_done <= 1'b0;
        column_block <= 4'd0;
        block_last <= 1'b0;
        rows_ready <= 1'b0;
    end else if (restart) begin
        column_enable <= 16'd0;
        column_update <= 1'b0;
        column_rows_done <= 1'b0;
        block_last <= 1'b0;
        rows_ready <= 1'b0;
    end else begin
        column_enable <= pixel_valid ? 16'd1 << pixel_block : 16'd0;
        column_subtract <= pixel_subtract;
        column_update <= pixel_valid && pixel_update;
        column_rows_done <= pixel_valid && pixel_rows_done;
        column_block <= pixel_block;
        block_last <= sum_read && sum_last;
        if (column_rows_done) begin
            rows_ready <= 1'b1;
        end
    end
end

// COLUMN SUMS
// One clock gate per block of four columns. Its enable is a flop, so the
// block takes next_sums in the cycle after the write was registered.
genvar block;
generate
    for (block = 0; block < 16; block = block + 1) begin : g_block
        wire block_clock;
        reg [51:0] sums;
        reg [83:0] squares;

        fde_clock_gate u_gate (
            .clk(clk),
            .enable(column_enable[block]),
            .test_mode(test_mode),
            .gated_clk(block_clock)
        );

        always @(posedge block_clock) begin
            sums <= next_sums;
            squares <= next_squares;
        end

        assign column_sums[52*block +: 52] = sums;
        assign column_squares[84*block +: 84] = squares;
    end
endgenerate

// ROW UPDATE READS
// Block k of the columns is free once the sums have moved past group k of
// the row, because no later group of that row reads it. The read of row
// y0 + 20 waits one cycle after the read of row y0, which keeps the two
// writes of a block apart.
wire read_done = variance_read && variance_grant;
wire [4:0] request_block = (read_done && update_new) ? update_block + 5'd1 : update_block;
wire [10:0] update_source = {1'b0, update_row} + 11'd20;
wire request_free = sum_row != update_row || request_block < {1'b0, sum_group};
wire request_old = active && update_row != last_row && request_block <= {1'b0, last_block} && rows_written > update_source && request_free;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        update_row <= 10'd0;
        update_block <= 5'd0;
        update_new <= 1'b0;
        update_commit <= 5'd0;
        pending_old <= 1'b0;
        pending_new <= 1'b0;
        pending_block <= 4'd0;
        arrive_old <= 1'b0;
        arrive_new <= 1'b0;
        arrive_block <= 4'd0;
        variance_read <= 1'b0;
        variance_address <= 9'd0;
    end else if (restart) begin
        update_row <= 10'd0;
        update_block <= 5'd0;
        update_new <= 1'b0;
        update_commit <= 5'd0;
        pending_old <= 1'b0;
        pending_new <= 1'b0;
        arrive_old <= 1'b0;
        arrive_new <= 1'b0;
        variance_read <= 1'b0;
    end else begin
        pending_old <= read_done && !update_new;
        pending_new <= read_done && update_new;
        pending_block <= update_block[3:0];
        arrive_old <= pending_old;
        arrive_new <= pending_new;
        arrive_block <= pending_block;

        if (read_done && !update_new) begin
            update_new <= 1'b1;
            variance_read <= 1'b0;
            variance_address <= {update_source[4:0], update_block[3:0]};
        end else if (update_new && !variance_read) begin
            variance_read <= 1'b1;
        end else if (!variance_read || read_done) begin
            update_new <= 1'b0;
            update_block <= request_block;
            variance_read <= request_old;
            variance_address <= {update_row[4:0], request_block[3:0]};
        end

        if (column_update) begin
            if (column_block == last_block) begin
                update_row <= update_row + 10'd1;
                update_block <= 5'd0;
                update_commit <= 5'd0;
            end else begin
                update_commit <= {1'b0, column_block} + 5'd1;
            end
        end
    end
end

// WINDOW SUM CONTROL
// The read of block g+5 waits until the window registers are free in the
// next cycle, because the group is handed over as that block arrives.
wire [4:0] sum_reach = {1'b0, sum_group} + 5'd5;
wire sum_columns_ready = sum_row == update_row || update_commit > sum_reach;
wire window_release = radicand_busy && radicand_count == 4'd7;
assign window_free = !window_full || window_release;
assign sum_start = sum_pending && rows_ready && sum_columns_ready;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_row <= 10'd0;
        sum_group <= 4'd0;
        sum_block <= 4'd0;
        sum_offset <= 3'd0;
        sum_reading <= 1'b0;
        sum_pending <= 1'b0;
    end else if (restart) begin
        sum_row <= 10'd0;
        sum_group <= 4'd0;
        sum_block <= 4'd0;
        sum_offset <= 3'd0;
        sum_reading <= 1'b0;
        sum_pending <= tile_start && tile_run;
    end else if (sum_read && !sum_last) begin
        sum_reading <= 1'b1;
        sum_offset <= sum_offset + 3'd1;
        sum_block <= sum_block + 4'd1;
    end else if (sum_read) begin
        sum_reading <= 1'b0;
        sum_offset <= 3'd0;
        if (sum_group != last_group) begin
            sum_group <= sum_group + 4'd1;
            sum_block <= sum_group + 4'd1;
        end else begin
            sum_group <= 4'd0;
            sum_block <= 4'd0;
            if (sum_row == last_row) begin
                sum_pending <= 1'b0;
            end else begin
                sum_row <= sum_row + 10'd1;
            end
        end
    end
end

// WINDOW SUMS
// Lane 0 adds blocks g to g+4 in carry-save form. Lane l+1 differs from
// lane l by column l of block g+5 less column l of block g, so columns 0 to
// 2 of block g are held until block g+5 arrives. At the hand-over the lane 0
// sums are resolved and both sets of columns move to the step registers.
reg [16:0] lead_sum;            // lane 0 so far, carry-save
reg [16:0] lead_sum_carry;
reg [24:0] lead_square;
reg [24:0] lead_square_carry;
reg [38:0] first_sums;          // columns 0 to 2 of block g
reg [62:0] first_squares;
reg [16:0] window_sum;          // S of the lane in the radicand stage
reg [24:0] window_square;       // Q of the lane in the radicand stage
reg [38:0] enter_sums;          // columns 0 to 2 of block g+5
reg [62:0] enter_squares;
reg [38:0] leave_sums;          // columns 0 to 2 of block g
reg [62:0] leave_squares;

wire [63:0] lead_sum_next = compress_six(
    {15'd0, block_middle ? lead_sum : 17'd0},
    {15'd0, block_middle ? lead_sum_carry : 17'd0},
    {19'd0, block_sums[12:0]}, {19'd0, block_sums[25:13]},
    {19'd0, block_sums[38:26]}, {19'd0, block_sums[51:39]});
wire [63:0] lead_square_next = compress_six(
    {7'd0, block_middle ? lead_square : 25'd0},
    {7'd0, block_middle ? lead_square_carry : 25'd0},
    {11'd0, block_squares[20:0]}, {11'd0, block_squares[41:21]},
    {11'd0, block_squares[62:42]}, {11'd0, block_squares[83:63]});
wire [32:0] lead_sum_total = add_select({15'd0, lead_sum}, {15'd0, lead_sum_carry}, 1'b0);
wire [32:0] lead_square_total = add_select({7'd0, lead_square}, {7'd0, lead_square_carry}, 1'b0);

always @(posedge clk) begin
    if (block_first || block_middle) begin
        lead_sum <= lead_sum_next[16:0];
        lead_sum_carry <= lead_sum_next[48:32];
        lead_square <= lead_square_next[24:0];
        lead_square_carry <= lead_square_next[56:32];
    end
    if (block_first) begin
        first_sums <= block_sums[38:0];
        first_squares <= block_squares[62:0];
    end
end

// The radicand stage steps S by both columns in step 2l+1, and Q by the
// entering column in step 2l and by the leaving one in step 2l+1.
wire [2:0] radicand_lane = radicand_count[3:1];
wire radicand_high = radicand_count[0];
wire lane_steps = (radicand_start || radicand_busy) && radicand_lane < 3'd3;
wire [63:0] sum_step = carry_save({15'd0, window_sum}, {19'd0, enter_sums[12:0]}, ~{19'd0, leave_sums[12:0]});
wire [32:0] stepped_sum = add_select(sum_step[31:0], sum_step[63:32], 1'b1);
wire [31:0] square_step = radicand_high ? ~{11'd0, leave_squares[20:0]} : {11'd0, enter_squares[20:0]};
wire [32:0] stepped_square = add_select({7'd0, window_square}, square_step, radicand_high);

always @(posedge clk) begin
    if (block_last) begin
        window_sum <= lead_sum_total[16:0];
        window_square <= lead_square_total[24:0];
        enter_sums <= block_sums[38:0];
        enter_squares <= block_squares[62:0];
        leave_sums <= first_sums;
        leave_squares <= first_squares;
    end else if (lane_steps) begin
        window_square <= stepped_square[24:0];
        if (radicand_high) begin
            window_sum <= stepped_sum[16:0];
            enter_sums <= enter_sums >> 13;
            enter_squares <= enter_squares >> 21;
            leave_sums <= leave_sums >> 13;
            leave_squares <= leave_squares >> 21;
        end
    end
end

// RADICAND
// One carry-save tree serves the lanes in ten steps. Step 2l adds 400 Q to
// the complemented rows of S times the low nine bits of S, and step 2l+1
// the complemented rows of the high eight bits. The nine 1s that complete
// the rows of a step go into the zero bits of 16 Q or into a row of their
// own. Steps 2l+2 and 2l+3 resolve the low and the high half of 400 Q - S^2.
reg [31:0] square_sum;          // 400 Q - S^2 so far, carry-save
reg [31:0] square_carry;
reg [15:0] finish_sum;          // high half, carry-save
reg [15:0] finish_carry;
reg [15:0] finish_low;
reg finish_low_carry;

wire [2:0] finish_lane = radicand_lane - 3'd1;
wire [8:0] digits = radicand_high ? {1'b0, window_sum[16:9]} : window_sum[8:0];
wire [31:0] lane_shifted = radicand_high ? {6'd0, window_sum, 9'd0} : {15'd0, window_sum};
wire [31:0] base_a = radicand_high ? square_sum : {window_square[23:0], 8'd0};
wire [31:0] base_b = radicand_high ? square_carry : {window_square, 7'd0};
wire [31:0] base_c = radicand_high ? 32'd9 : {3'd0, window_square, 4'b1001};

wire [287:0] rows;
genvar row;
generate
    for (row = 0; row < 9; row = row + 1) begin : g_row
        assign rows[32*row +: 32] = digits[row] ? ~(lane_shifted << row) : 32'hffffffff;
    end
endgenerate

wire [63:0] level_1a = carry_save(rows[31:0], rows[63:32], rows[95:64]);
wire [63:0] level_1b = carry_save(rows[127:96], rows[159:128], rows[191:160]);
wire [63:0] level_1c = carry_save(rows[223:192], rows[255:224], rows[287:256]);
wire [63:0] level_1d = carry_save(base_a, base_b, base_c);
wire [63:0] level_2a = carry_save(level_1a[31:0], level_1a[63:32], level_1b[31:0]);
wire [63:0] level_2b = carry_save(level_1b[63:32], level_1c[31:0], level_1c[63:32]);
wire [63:0] level_3a = carry_save(level_2a[31:0], level_2a[63:32], level_2b[31:0]);
wire [63:0] level_3b = carry_save(level_2b[63:32], level_1d[31:0], level_1d[63:32]);
wire [63:0] level_4 = carry_save(level_3a[31:0], level_3a[63:32], level_3b[31:0]);
wire [63:0] level_5 = carry_save(level_4[31:0], level_4[63:32], level_3b[63:32]);

wire [32:0] low_half = add_select({16'd0, square_sum[15:0]}, {16'd0, square_carry[15:0]}, 1'b0);
wire [32:0] high_half = add_select({16'd0, finish_sum}, {16'd0, finish_carry}, finish_low_carry);

always @(posedge clk) begin
    square_sum <= level_5[31:0];
    square_carry <= level_5[63:32];
    finish_sum <= square_sum[31:16];
    finish_carry <= square_carry[31:16];
    finish_low <= low_half[15:0];
    finish_low_carry <= low_half[16];
end

wire [127:0] radicands;

genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_radicand
        reg [31:0] radicand;

        always @(posedge clk) begin
            if (radicand_high && finish_lane == lane) begin
                radicand <= {high_half[15:0], finish_low};
            end
        end

        assign radicands[32*lane +: 32] = radicand;
    end
endgenerate

// RADICAND AND SQUARE ROOT CONTROL
// The radicand stage may start in the cycle the square roots take the last
// radicands, since its first radicand write comes three cycles later.
assign sqrt_start = radicand_full && !norms_valid && !sqrt_busy;
assign radicand_start = window_full && !radicand_busy && (!radicand_full || (sqrt_start && sqrt_final));
wire sqrt_last = sqrt_busy && sqrt_count == 3'd7;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        window_full <= 1'b0;
        radicand_busy <= 1'b0;
        radicand_count <= 4'd0;
        radicand_full <= 1'b0;
        sqrt_busy <= 1'b0;
        sqrt_count <= 3'd0;
        norms_valid <= 1'b0;
    end else if (restart) begin
        window_full <= 1'b0;
        radicand_busy <= 1'b0;
        radicand_count <= 4'd0;
        radicand_full <= 1'b0;
        sqrt_busy <= 1'b0;
        sqrt_count <= 3'd0;
        norms_valid <= 1'b0;
    end else begin
        if (block_last) begin
            window_full <= 1'b1;
        end else if (window_release) begin
            window_full <= 1'b0;
        end

        if (radicand_start) begin
            radicand_busy <= 1'b1;
        end else if (radicand_count == 4'd9) begin
            radicand_busy <= 1'b0;
        end

        if (radicand_count == 4'd9) begin
            radicand_count <= 4'd0;
        end else if (radicand_start || radicand_busy) begin
            radicand_count <= radicand_count + 4'd1;
        end

        if (radicand_count == 4'd9) begin
            radicand_full <= 1'b1;
        end else if (sqrt_start && sqrt_final) begin
            radicand_full <= 1'b0;
        end

        if (sqrt_start || sqrt_busy) begin
            sqrt_count <= sqrt_count + 3'd1;
        end

        if (sqrt_start) begin
            sqrt_busy <= 1'b1;
        end else if (sqrt_last) begin
            sqrt_busy <= 1'b0;
        end

        if (sqrt_last) begin
            norms_valid <= 1'b1;
        end else if (norms_take) begin
            norms_valid <= 1'b0;
        end
    end
end

assign norms_ready = norms_valid;

// SQUARE ROOT PASSES
// With two lanes, two square-root units take the radicands of windows 0 and
// 1 of a block, then those of windows 2 and 3, one pass for each group. The
// row's last block skips its second pass when window 2 lies beyond W - 20.
wire [32*LANES-1:0] pass_radicands;

generate
    if (LANES == 4) begin : g_one_pass
        assign pass_radicands = radicands;
        assign sqrt_final = 1'b1;
    end else begin : g_two_passes
        reg last_upper;             // the last block's window 2 lies on the tile
        reg block_last_group;       // the block handed over is the row's last
        reg window_last_group;
        reg radicand_last_group;
        reg second;

        always @(posedge clk) begin
            if (tile_start) begin
                last_upper <= width_past_window[1];
            end
            block_last_group <= sum_group == last_group;
            if (block_last) begin
                window_last_group <= block_last_group;
            end
            if (radicand_start) begin
                radicand_last_group <= window_last_group;
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second <= 1'b0;
            end else if (restart) begin
                second <= 1'b0;
            end else if (sqrt_start) begin
                second <= !sqrt_final;
            end
        end

        assign pass_radicands = second ? radicands[127:64] : radicands[63:0];
        assign sqrt_final = second || (radicand_last_group && !last_upper);
    end
endgenerate

// SQUARE ROOTS
// Two root bits a cycle in radix 4. With root r and remainder R the next
// digit d is the largest with 16 R + b - (8 r d + d^2) >= 0, where b is the
// next four radicand bits. The trials for d = 1, 2 and 3 run in parallel,
// the last one against 8 t + 1 with t = 3 r + 1 kept in a register. The
// first digit comes from the top four radicand bits alone. Before the last
// digit r is below 2^14 and R at most 2 r, so the trials need 19 bits.
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_root
        reg [27:0] shifted;
        reg [14:0] remainder;
        reg [15:0] root;
        reg [15:0] triple;
        reg [15:0] triple_less;         // t - 1
        reg [15:0] triple_more;         // t + 1
        reg flat;
        wire [31:0] radicand = pass_radicands[32*lane +: 32];
        wire [3:0] top = radicand[31:28];
        wire [1:0] first_digit = top >= 4'd9 ? 2'd3 : top >= 4'd4 ? 2'd2 : {1'b0, top != 4'd0};
        wire [3:0] first_square = {first_digit == 2'd3, first_digit == 2'd2, 1'b0, first_digit[0]};
        wire [3:0] first_triple = {1'b0, first_digit, 1'b0} + {2'd0, first_digit} + 4'd1;

        wire [18:0] partial = {remainder, shifted[27:24]};
        wire [32:0] trial_one = add_select({13'd0, partial}, ~{13'd0, root, 3'b001}, 1'b1);
        wire [32:0] trial_two = add_select({13'd0, partial}, ~{13'd0, root[14:0], 4'b0100}, 1'b1);
        wire [32:0] trial_three = add_select({13'd0, partial}, ~{13'd0, triple, 3'b001}, 1'b1);
        wire fits_one = trial_one[32];
        wire fits_two = trial_two[32];
        wire fits_three = trial_three[32];
        wire [1:0] digit = fits_three ? 2'd3 : fits_two ? 2'd2 : {1'b0, fits_one};

        // The next t is 4 t + 3 d - 3. With t - 1 and t + 1 kept beside t,
        // all three follow from the digit without an adder.
        always @(posedge clk) begin
            shifted <= sqrt_start ? radicand[27:0] : {shifted[23:0], 4'd0};

            if (sqrt_start) begin
                remainder <= {11'd0, top - first_square};
                triple <= {12'd0, first_triple};
                triple_less <= {12'd0, first_triple - 4'd1};
                triple_more <= {12'd0, first_triple + 4'd1};
            end else if (fits_three) begin
                remainder <= trial_three[14:0];
                triple <= {triple_more[13:0], 2'b10};
                triple_less <= {triple_more[13:0], 2'b01};
                triple_more <= {triple_more[13:0], 2'b11};
            end else if (fits_two) begin
                remainder <= trial_two[14:0];
                triple <= {triple[13:0], 2'b11};
                triple_less <= {triple[13:0], 2'b10};
                triple_more <= {triple_more[13:0], 2'b00};
            end else if (fits_one) begin
                remainder <= trial_one[14:0];
                triple <= {triple[13:0], 2'b00};
                triple_less <= {triple_less[13:0], 2'b11};
                triple_more <= {triple[13:0], 2'b01};
            end else begin
                remainder <= partial[14:0];
                triple <= {triple_less[13:0], 2'b01};
                triple_less <= {triple_less[13:0], 2'b00};
                triple_more <= {triple_less[13:0], 2'b10};
            end

            if (sqrt_start) begin
                flat <= radicand == 32'd0;
            end

            // a flat window has D = 0 and takes 400 instead of a zero root
            if (sqrt_start) begin
                root <= {14'd0, first_digit};
            end else if (sqrt_last && flat) begin
                root <= 16'd400;
            end else if (sqrt_busy) begin
                root <= {root[13:0], digit};
            end
        end

        assign norms[16*lane +: 16] = root;
    end
endgenerate

endmodule
