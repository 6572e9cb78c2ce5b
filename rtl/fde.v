// Face detection engine: integral images, window norms and a cascade of Haar-like classifiers over a group of adjacent windows at a time.
module fde #(
    parameter LANES = 2
) (
    input clk,
    input rst_n,
    input pix_valid,
    output pix_ready,
    input [31:0] pix_data,
    input pix_first,
    input pix_last,
    output det_valid,
    input det_ready,
    output [47:0] det_data,
    input reg_clk,
    input reg_rst_n,
    input reg_req,
    input reg_write,
    input [11:0] reg_addr,
    input [31:0] reg_wdata,
    output reg_ack,
    output [31:0] reg_rdata,
    input test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input scan_en,
    input [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0] scan_out
);

// LANE COUNT
// A group must tile the four banks of a row. With three lanes, lane 2 of the last group of a
// full-width tile would read the tilted column 64 from bank 3 in the fetch where lane 1 reads
// column 63, and groups would straddle the variance unit's blocks of four columns.
generate
    if (LANES != 2 && LANES != 4) begin : g_lane_count
        $error("fde: LANES must be 2 or 4");
    end
endgenerate

// RESETS
// The core reset also reaches the register domain as data, for REG_STATUS.
/* verilator lint_off SYNCASYNCNET */
wire core_rst_n;
/* verilator lint_on SYNCASYNCNET */
wire reg_domain_rst_n;

fde_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
);

fde_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reg_domain_rst_n)
);

// INTEGRAL IMAGES
wire tile_start;
wire [3:0] tile_scale;
wire [10:0] tile_origin;
wire [6:0] tile_width;
wire [9:0] tile_rows;
wire [10:0] row_limit;
wire tile_done;
wire [10:0] rows_written;
wire framing_error;
wire write_valid;
wire [4:0] write_slot;
wire [3:0] write_beat;
wire [9:0] write_row;
wire [127:0] write_upright;
wire [127:0] write_tilted;

fde_integral u_integral (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .tile_start(tile_start),
    .tile_scale(tile_scale),
    .tile_origin(tile_origin),
    .tile_width(tile_width),
    .tile_rows(tile_rows),
    .row_limit(row_limit),
    .tile_done(tile_done),
    .rows_written(rows_written),
    .framing_error(framing_error),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_beat(write_beat),
    .write_row(write_row),
    .write_upright(write_upright),
    .write_tilted(write_tilted)
);

// BAND STORE
wire variance_read;
wire [8:0] variance_address;
wire variance_grant;
wire fetch0_valid;
wire fetch0_tilted;
wire [35:0] fetch0_address;
wire fetch0_grant;
wire fetch1_valid;
wire fetch1_tilted;
wire [35:0] fetch1_address;
wire [71:0] port1_upright;
wire [71:0] port1_tilted;
wire [71:0] port0_upright;
wire [71:0] port0_tilted;
wire [31:0] port0_pixels;

fde_band_store u_band (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_beat(write_beat),
    .write_upright(write_upright),
    .write_tilted(write_tilted),
    .variance_read(variance_read),
    .variance_address(variance_address),
    .variance_grant(variance_grant),
    .fetch0_valid(fetch0_valid),
    .fetch0_tilted(fetch0_tilted),
    .fetch0_address(fetch0_address),
    .fetch0_grant(fetch0_grant),
    .fetch1_valid(fetch1_valid),
    .fetch1_tilted(fetch1_tilted),
    .fetch1_address(fetch1_address),
    .port1_upright(port1_upright),
    .port1_tilted(port1_tilted),
    .port0_upright(port0_upright),
    .port0_tilted(port0_tilted),
    .port0_pixels(port0_pixels)
);

// WINDOW NORMS
wire tile_run;
wire tile_stop;
wire norms_ready;
wire [16*LANES-1:0] norms;
wire norms_take;

fde_variance #(
    .LANES(LANES)
) u_variance (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .tile_start(tile_start),
    .tile_run(tile_run),
    .tile_width(tile_width),
    .tile_rows(tile_rows),
    .tile_stop(tile_stop),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_beat(write_beat),
    .write_upright(write_upright),
    .rows_written(rows_written),
    .variance_read(variance_read),
    .variance_address(variance_address),
    .variance_grant(variance_grant),
    .variance_pixels(port0_pixels),
    .norms_ready(norms_ready),
    .norms(norms),
    .norms_take(norms_take)
);

// COLUMN ALIGNMENT
wire issue_tilted;
wire [1:0] issue_rotation_1;
wire [1:0] issue_rotation_0;
wire [LANES-1:0] issue_zero_1;
wire [LANES-1:0] issue_zero_0;
wire [18*LANES-1:0] values_1;
wire [18*LANES-1:0] values_0;

fde_column_align #(
    .LANES(LANES)
) u_align (
    .clk(clk),
    .issue_tilted(issue_tilted),
    .issue_rotation_1(issue_rotation_1),
    .issue_rotation_0(issue_rotation_0),
    .issue_zero_1(issue_zero_1),
    .issue_zero_0(issue_zero_0),
    .port1_upright(port1_upright),
    .port1_tilted(port1_tilted),
    .port0_upright(port0_upright),
    .port0_tilted(port0_tilted),
    .values_1(values_1),
    .values_0(values_0)
);

// LANES
wire [LANES-1:0] lane_enable;
wire lane_first;
wire [4:0] lane_coefficient_1;
wire [4:0] lane_coefficient_0;
wire [15:0] lane_threshold;
wire lane_compare;
wire lane_compare_stage_first;
wire [11:0] lane_left;
wire [11:0] lane_right;
wire [21:0] lane_need_left;
wire [21:0] lane_need_right;
wire [LANES-1:0] lane_pass;
wire [21*LANES-1:0] lane_score;

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        fde_lane u_lane (
            .clk(clk),
            .enable(lane_enable[lane]),
            .test_mode(test_mode),
            .norm_load(norms_take),
            .norm_in(norms[16*lane +: 16]),
            .value_1(values_1[18*lane +: 18]),
            .value_0(values_0[18*lane +: 18]),
            .accumulate_first(lane_first),
            .coefficient_1(lane_coefficient_1),
            .coefficient_0(lane_coefficient_0),
            .threshold(lane_threshold),
            .compare(lane_compare),
            .compare_stage_first(lane_compare_stage_first),
            .leaf_left(lane_left),
            .leaf_right(lane_right),
            .need_left(lane_need_left),
            .need_right(lane_need_right),
            .pass(lane_pass[lane]),
            .score(lane_score[21*lane +: 21])
        );
    end
endgenerate

// SEQUENCER
wire detect_enable;
wire seq_running;
wire seq_idle;
wire count_busy;
wire count_evaluation;
wire count_detection;
wire room;
wire push;
wire [47:0] push_data;
wire class_read;
wire class_write_low;
wire class_write_high;
wire [8:0] class_address;
wire [31:0] class_write_data;
wire [63:0] class_read_data;
wire bus_valid;
wire bus_write;
wire [11:0] bus_addr;
wire [31:0] bus_wdata;
wire bus_done;
wire [31:0] bus_rdata;

fde_sequencer #(
    .LANES(LANES)
) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .detect_enable(detect_enable),
    .seq_running(seq_running),
    .seq_idle(seq_idle),
    .count_busy(count_busy),
    .count_evaluation(count_evaluation),
    .count_detection(count_detection),
    .tile_start(tile_start),
    .tile_scale(tile_scale),
    .tile_origin(tile_origin),
    .tile_width(tile_width),
    .tile_rows(tile_rows),
    .rows_written(rows_written),
    .row_limit(row_limit),
    .tile_done(tile_done),
    .tile_run(tile_run),
    .tile_stop(tile_stop),
    .norms_ready(norms_ready),
    .norms_take(norms_take),
    .fetch1_valid(fetch1_valid),
    .fetch1_tilted(fetch1_tilted),
    .fetch1_address(fetch1_address),
    .fetch0_valid(fetch0_valid),
    .fetch0_tilted(fetch0_tilted),
    .fetch0_address(fetch0_address),
    .fetch0_grant(fetch0_grant),
    .issue_tilted(issue_tilted),
    .issue_rotation_1(issue_rotation_1),
    .issue_rotation_0(issue_rotation_0),
    .issue_zero_1(issue_zero_1),
    .issue_zero_0(issue_zero_0),
    .lane_enable(lane_enable),
    .lane_first(lane_first),
    .lane_coefficient_1(lane_coefficient_1),
    .lane_coefficient_0(lane_coefficient_0),
    .lane_threshold(lane_threshold),
    .lane_compare(lane_compare),
    .lane_compare_stage_first(lane_compare_stage_first),
    .lane_left(lane_left),
    .lane_right(lane_right),
    .lane_need_left(lane_need_left),
    .lane_need_right(lane_need_right),
    .lane_pass(lane_pass),
    .lane_score(lane_score),
    .room(room),
    .push(push),
    .push_data(push_data),
    .class_read(class_read),
    .class_write_low(class_write_low),
    .class_write_high(class_write_high),
    .class_address(class_address),
    .class_write_data(class_write_data),
    .class_read_data(class_read_data),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata)
);

// CLASSIFIER WORDS
fde_classifier_store u_classifiers (
    .clk(clk),
    .read(class_read),
    .write_low(class_write_low),
    .write_high(class_write_high),
    .address(class_address),
    .write_data(class_write_data),
    .read_data(class_read_data)
);

// DETECTION FIFO
wire [4:0] fifo_level;

fde_results u_results (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(push),
    .push_data(push_data),
    .room(room),
    .level(fifo_level),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data)
);

// REGISTER PORT
fde_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_domain_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .detect_enable(detect_enable),
    .seq_running(seq_running),
    .seq_idle(seq_idle),
    .framing_error(framing_error),
    .fifo_level(fifo_level),
    .count_busy(count_busy),
    .count_evaluation(count_evaluation),
    .count_detection(count_detection),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata)
);

// SCAN
// The chains are stitched after placement, so the ports stay unconnected here.
assign scan_out = 8'd0;

endmodule
