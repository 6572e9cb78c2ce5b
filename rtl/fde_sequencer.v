// Runs the cascade over the groups of each tile and issues the corner fetches of every classifier.
module fde_sequencer #(
    parameter LANES = 2
) (
    input clk,
    input rst_n,
    input test_mode,
    input detect_enable,
    output seq_running,
    output seq_idle,
    output reg count_busy,
    output reg count_evaluation,
    output reg count_detection,
    input tile_start,
    input [3:0] tile_scale,
    input [10:0] tile_origin,
    input [6:0] tile_width,
    input [9:0] tile_rows,
    input [10:0] rows_written,
    output reg [10:0] row_limit,
    output reg tile_done,
    output tile_run,
    output reg tile_stop,
    input norms_ready,
    output reg norms_take,
    output fetch1_valid,
    output fetch1_tilted,
    output [35:0] fetch1_address,
    output fetch0_valid,
    output fetch0_tilted,
    output [35:0] fetch0_address,
    input fetch0_grant,
    output reg issue_tilted,
    output reg [1:0] issue_rotation_1,
    output reg [1:0] issue_rotation_0,
    output reg [LANES-1:0] issue_zero_1,
    output reg [LANES-1:0] issue_zero_0,
    output [LANES-1:0] lane_enable,
    output lane_first,
    output [4:0] lane_coefficient_1,
    output [4:0] lane_coefficient_0,
    output [15:0] lane_threshold,
    output lane_compare,
    output lane_compare_stage_first,
    output [11:0] lane_left,
    output [11:0] lane_right,
    output [21:0] lane_need_left,
    output [21:0] lane_need_right,
    input [LANES-1:0] lane_pass,
    input [21*LANES-1:0] lane_score,
    input room,
    output reg push,
    output reg [47:0] push_data,
    output class_read,
    output class_write_low,
    output class_write_high,
    output [8:0] class_address,
    output [31:0] class_write_data,
    input [63:0] class_read_data,
    input bus_valid,
    input bus_write,
    input [11:0] bus_addr,
    input [31:0] bus_wdata,
    output reg bus_done,
    output [31:0] bus_rdata
);

localparam [5:0] GROUP_STEP = LANES;
localparam [7:0] COLUMN_STEP = LANES;
localparam [LANES-1:0] NO_LANES = {LANES{1'b0}};
localparam [LANES-1:0] ALL_LANES = {LANES{1'b1}};
localparam [LANES-1:0] FIRST_LANE = {{LANES-1{1'b0}}, 1'b1};
localparam LANE_BITS = LANES > 2 ? 2 : 1;

localparam [1:0] INFO_READY = 2'd0;
localparam [1:0] INFO_INDEX = 2'd1;
localparam [1:0] INFO_NEXT = 2'd2;
localparam [1:0] INFO_SKIP = 2'd3;

// BUS REQUEST
reg request;
reg request_write;
reg [11:0] request_address;
reg [31:0] request_data;
reg [24:0] table_read_data;
reg bus_capture;

wire request_sequence = request_address[11:2] == 10'h004;
wire request_stage_a = request_address[11:5] == 7'h01;
wire request_stage_b = request_address[11:5] == 7'h02;
wire request_classifier = request_address[11:10] == 2'b01;
wire table_write = request & request_write;

// SEQUENCE TABLE
wire [19:0] sequence_first;
wire [23:0] sequence_count;

genvar entry;
generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_sequence
        localparam [1:0] INDEX = entry;
        wire gated_clk;
        reg [4:0] first;
        reg [5:0] count;

        fde_clock_gate u_gate (
            .clk(clk),
            .enable(table_write & request_sequence & (request_address[1:0] == INDEX)),
            .test_mode(test_mode),
            .gated_clk(gated_clk)
        );

        always @(posedge gated_clk) begin
            first <= request_data[4:0];
            count <= request_data[13:8];
        end

        assign sequence_first[5*entry +: 5] = first;
        assign sequence_count[6*entry +: 6] = count;
    end
endgenerate

// STAGE TABLE
wire [32*9-1:0] stage_first;
wire [32*9-1:0] stage_count;
wire [32*21-1:0] stage_limit;

generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_stage
        localparam [4:0] INDEX = entry;
        wire gated_clk_a;
        wire gated_clk_b;
        reg [8:0] first;
        reg [8:0] count;
        reg [20:0] limit;

        fde_clock_gate u_gate_a (
            .clk(clk),
            .enable(table_write & request_stage_a & (request_address[4:0] == INDEX)),
            .test_mode(test_mode),
            .gated_clk(gated_clk_a)
        );

        fde_clock_gate u_gate_b (
            .clk(clk),
            .enable(table_write & request_stage_b & (request_address[4:0] == INDEX)),
            .test_mode(test_mode),
            .gated_clk(gated_clk_b)
        );

        always @(posedge gated_clk_a) begin
            first <= request_data[8:0];
            count <= request_data[24:16];
        end

        always @(posedge gated_clk_b) begin
            limit <= request_data[20:0];
        end

        assign stage_first[9*entry +: 9] = first;
        assign stage_count[9*entry +: 9] = count;
        assign stage_limit[21*entry +: 21] = limit;
    end
endgenerate

// SEQUENCE TABLE LOOKUPS
wire [5:0] count_trunk = sequence_count[5:0];
wire [5:0] count_pose_0 = sequence_count[11:6];
wire [5:0] count_pose_1 = sequence_count[17:12];
wire [5:0] count_pose_2 = sequence_count[23:18];
wire any_stage = (count_trunk != 6'd0) | (count_pose_0 != 6'd0) | (count_pose_1 != 6'd0) | (count_pose_2 != 6'd0);

reg [1:0] start_sequence;

always @(*) begin
    if (count_trunk != 6'd0)
        start_sequence = 2'd0;
    else if (count_pose_0 != 6'd0)
        start_sequence = 2'd1;
    else if (count_pose_1 != 6'd0)
        start_sequence = 2'd2;
    else
        start_sequence = 2'd3;
end

// STAGE TABLE READ PORT
// The port index is registered a cycle ahead of every lookup, because the read spans the whole
// table. Lookups for the next stages follow each stage change, the group's first stage follows
// a tile start, and cascade bus reads take the port when it is idle.
reg start_index;
reg start_lookup;
reg bus_select;
reg [1:0] info_state;
reg [1:0] cur_q;
reg [5:0] cur_k;
reg [4:0] cur_s;
reg branch_valid;
reg [1:0] branch_q;
reg [4:0] port_select;

wire [5:0] cur_count = sequence_count[6*cur_q +: 6];
wire has_next = (cur_k + 6'd1) != cur_count;
wire [4:0] branch_first = sequence_first[5*branch_q +: 5];
wire [8:0] port_first = stage_first[9*port_select +: 9];
wire [8:0] port_count = stage_count[9*port_select +: 9];
wire [20:0] port_limit = stage_limit[21*port_select +: 21];

always @(*) begin
    case (cur_q)
        2'd0: branch_valid = (count_pose_0 != 6'd0) | (count_pose_1 != 6'd0) | (count_pose_2 != 6'd0);
        2'd1: branch_valid = (count_pose_1 != 6'd0) | (count_pose_2 != 6'd0);
        2'd2: branch_valid = count_pose_2 != 6'd0;
        default: branch_valid = 1'b0;
    endcase
    if (cur_q == 2'd0 && count_pose_0 != 6'd0)
        branch_q = 2'd1;
    else if (cur_q <= 2'd1 && count_pose_1 != 6'd0)
        branch_q = 2'd2;
    else
        branch_q = 2'd3;
end

// BUS SERVICE
// Classifier accesses wait for a cycle in which the sequencer does not use the SRAM port.
reg read_issue;
reg first_issue;
reg [63:0] next_word;

wire stage_read = request & !request_write & (request_stage_a | request_stage_b);
wire cpu_access = request & request_classifier & !read_issue & !first_issue;
wire serve = request & !(stage_read & !bus_select) & !(request_classifier & !cpu_access);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        request <= 1'b0;
        bus_capture <= 1'b0;
        bus_done <= 1'b0;
    end else begin
        request <= bus_valid | (request & !serve);
        bus_capture <= serve & request_classifier & !request_write;
        bus_done <= (serve & !(request_classifier & !request_write)) | bus_capture;
    end
end

always @(posedge clk) begin
    if (bus_valid) begin
        request_write <= bus_write;
        request_address <= bus_addr;
        request_data <= bus_wdata;
    end
    if (serve & request_sequence)
        table_read_data <= {11'd0, sequence_count[6*request_address[1:0] +: 6], 3'd0, sequence_first[5*request_address[1:0] +: 5]};
    else if (serve & request_stage_a)
        table_read_data <= {port_count, 7'd0, port_first};
    else if (serve & request_stage_b)
        table_read_data <= {4'd0, port_limit};
end

assign bus_rdata = !request_classifier ? {7'd0, table_read_data} : request_address[0] ? next_word[63:32] : next_word[31:0];

// TILE CONTROL
reg running;
reg stop_requested;
reg first_capture;
reg first_ready;
reg [63:0] first_word;
reg [1:0] start_q;
reg [4:0] start_s;
reg [8:0] start_first;
reg [8:0] start_count;
reg [20:0] start_limit;
reg [8:0] class_address_reg;

wire [5:0] span = tile_width[5:0] - 6'd20;
wire [5:0] last_group = span / GROUP_STEP;
wire [5:0] last_lane = span % GROUP_STEP;
wire [9:0] last_row = tile_rows - 10'd20;
wire evaluate = detect_enable & (tile_width >= 7'd20) & (tile_rows >= 10'd20) & any_stage;
wire stop_now = stop_requested | !detect_enable;

assign tile_run = evaluate;
assign seq_running = running;
assign seq_idle = !running;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        start_index <= 1'b0;
        start_lookup <= 1'b0;
        first_issue <= 1'b0;
        first_capture <= 1'b0;
    end else begin
        start_index <= tile_start & evaluate;
        start_lookup <= start_index;
        first_issue <= start_lookup;
        first_capture <= first_issue;
    end
end

always @(posedge clk) begin
    if (start_lookup) begin
        start_q <= start_sequence;
        start_s <= port_select;
        start_first <= port_first;
        start_count <= port_count;
        start_limit <= port_limit;
    end
    if (first_capture)
        first_word <= class_read_data;
end

// GROUPS
reg group_active;
reg [5:0] pend_g;
reg [9:0] pend_y0;
reg pend_valid;
reg pend_rows_ready;
reg [5:0] grp_g;
reg [9:0] grp_y0;
reg grp_row_zero;
reg grp_row_low;
reg [LANES-1:0] alive;
reg [LANES-1:0] survivors;
reg [LANES-1:0] last_lanes;

wire pend_last_group = pend_g == last_group;
wire grp_last_group = grp_g == last_group;
wire [LANES-1:0] pend_live = pend_last_group ? last_lanes : ALL_LANES;

// lanes of the last group whose windows lie on the tile
integer live_lane;

always @(*) begin
    for (live_lane = 0; live_lane < LANES; live_lane = live_lane + 1)
        last_lanes[live_lane] = live_lane <= last_lane;
end

assign lane_enable = alive;

always @(posedge clk) begin
    pend_rows_ready <= rows_written >= {1'b0, pend_y0} + 11'd20;
end

// STAGE INFORMATION
reg [20:0] cur_limit;
reg cur_last_of_sequence;
reg next_valid;
reg [1:0] next_q;
reg [5:0] next_k;
reg [4:0] next_s;
reg [8:0] next_first;
reg [8:0] next_count;
reg [20:0] next_limit;
reg skip_valid;
reg [1:0] skip_q;
reg [4:0] skip_s;
reg [8:0] skip_first;
reg [8:0] skip_count;
reg [20:0] skip_limit;

always @(posedge clk) begin
    if (info_state == INFO_NEXT) begin
        cur_last_of_sequence <= !has_next;
        next_valid <= has_next | branch_valid;
        next_q <= has_next ? cur_q : branch_q;
        next_k <= has_next ? cur_k + 6'd1 : 6'd0;
        next_s <= port_select;
        next_first <= port_first;
        next_count <= port_count;
        next_limit <= port_limit;
    end
    if (info_state == INFO_SKIP) begin
        skip_valid <= branch_valid;
        skip_q <= branch_q;
        skip_s <= port_select;
        skip_first <= port_first;
        skip_count <= port_count;
        skip_limit <= port_limit;
    end
end

// CLASSIFIER PIPELINE STAGES
reg c1_valid;
reg c2_valid;
reg c3_valid;
reg c4_valid;
reg c5_valid;
reg c5_stage_last;

// DECISION
// The stage score, the stage threshold and the next stage all resolve in this one cycle. The
// choices are prepared for either outcome, so that the pass bits of the lanes only select.
reg emit_active;
reg emit_started;
reg slot_filled;

wire stage_end = c5_valid & c5_stage_last;
wire [LANES-1:0] passed = alive & lane_pass;
wire any_passed = |passed;
wire in_trunk = cur_q == 2'd0;
wire skip_possible = !in_trunk & skip_valid;
wire emit_now = stage_end & any_passed & !in_trunk & cur_last_of_sequence;
wire advance = stage_end & any_passed & next_valid;
wire skip = stage_end & !any_passed & skip_possible;
wire transition = stage_end & (any_passed ? next_valid : skip_possible);
wire group_end = stage_end & (any_passed ? !next_valid : !skip_possible);
wire skip_read = skip & !cur_last_of_sequence;
wire discard = group_end | skip_read;
wire emit_waiting = emit_active & !emit_started & !room;
wire launch_ready = running & !stop_now & first_ready & pend_valid & pend_rows_ready & norms_ready & !emit_waiting;
wire group_launch = launch_ready & !emit_now & (!group_active | group_end);

// NEXT STAGE ARITHMETIC
wire [8:0] start_first_1 = start_first + 9'd1;
wire [8:0] start_first_2 = start_first + 9'd2;
wire [8:0] start_count_less = start_count - 9'd1;
wire [8:0] next_first_1 = next_first + 9'd1;
wire [8:0] next_first_2 = next_first + 9'd2;
wire [8:0] next_count_less = next_count - 9'd1;
wire [8:0] skip_first_1 = skip_first + 9'd1;
wire [8:0] skip_first_2 = skip_first + 9'd2;
wire [8:0] skip_count_less = skip_count - 9'd1;

wire [8:0] new_first_1 = any_passed ? next_first_1 : skip_first_1;
wire [8:0] new_first_2 = any_passed ? next_first_2 : skip_first_2;
wire [8:0] new_count = any_passed ? next_count : skip_count;
wire [8:0] new_count_less = any_passed ? next_count_less : skip_count_less;
wire [9:0] new_count_more = any_passed ? {1'b0, next_count} + 10'd1 : {1'b0, skip_count} + 10'd1;

// CLASSIFIER READS
// The slot holds the next classifier word to launch. A read set up at one edge reaches the SRAM at
// the next, and its data lands in the slot at the edge after.
reg slot_claimed;
reg read_capture;
reg [8:0] read_address;
reg [9:0] read_left;
reg lookahead_done;
reg gen_active;
reg [9:0] launch_left;
reg stage_launch_pending;

wire gen_finish;
wire pending_now = transition | stage_launch_pending;
wire left_nonzero = transition | (launch_left != 10'd0);
wire launch_slot = slot_filled & !discard & left_nonzero & (!gen_active | gen_finish) & !emit_waiting & !emit_now;
wire launch = launch_slot | group_launch;
wire slot_free = !slot_claimed | launch_slot;
wire info_ready = info_state == INFO_READY;

wire read_group = group_launch & (start_count != 9'd0);
wire read_branch = skip_read;
wire read_stage = transition & !skip_read & launch_slot & (new_count != 9'd0);
wire read_sequential = !stage_end & !group_launch & slot_free & (read_left != 10'd0);
wire read_lookahead = !stage_end & !group_launch & slot_free & (read_left == 10'd0) & !lookahead_done & info_ready & next_valid & group_active;
wire read_start = read_group | read_branch | read_stage | read_sequential | read_lookahead;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_issue <= 1'b0;
        read_capture <= 1'b0;
        slot_claimed <= 1'b0;
        slot_filled <= 1'b0;
        read_left <= 10'd0;
        lookahead_done <= 1'b0;
    end else begin
        read_issue <= read_start;
        read_capture <= read_issue & !discard;
        slot_claimed <= read_start | (slot_claimed & !discard & !launch_slot & !group_launch);
        slot_filled <= (read_capture & !discard) | (slot_filled & !discard & !launch_slot);
        lookahead_done <= read_lookahead | (lookahead_done & !transition & !group_launch);
        if (group_launch)
            read_left <= read_group ? {1'b0, start_count_less} : 10'd0;
        else if (skip_read)
            read_left <= {1'b0, skip_count};
        else if (transition)
            read_left <= {1'b0, read_stage ? new_count_less : new_count};
        else if (read_sequential)
            read_left <= read_left - 10'd1;
    end
end

always @(posedge clk) begin
    if (group_launch)
        read_address <= read_group ? start_first_2 : start_first_1;
    else if (skip_read)
        read_address <= skip_first_1;
    else if (transition)
        read_address <= read_stage ? new_first_2 : new_first_1;
    else if (read_sequential)
        read_address <= read_address + 9'd1;
    if (read_group)
        class_address_reg <= start_first_1;
    else if (read_branch)
        class_address_reg <= skip_first;
    else if (read_stage)
        class_address_reg <= new_first_1;
    else if (read_sequential)
        class_address_reg <= read_address;
    else if (read_lookahead)
        class_address_reg <= next_first;
    else if (start_lookup)
        class_address_reg <= port_first;
    if (read_capture | bus_capture)
        next_word <= class_read_data;
end

assign class_read = read_issue | first_issue | (cpu_access & !request_write);
assign class_write_low = cpu_access & request_write & !request_address[0];
assign class_write_high = cpu_access & request_write & request_address[0];
assign class_address = cpu_access ? request_address[9:1] : class_address_reg;
assign class_write_data = request_data;

// TILE AND GROUP STATE
wire tile_complete = running & !pend_valid & !group_active & !emit_active;
wire abandon = running & stop_now & !group_active & !emit_active;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        running <= 1'b0;
        stop_requested <= 1'b0;
        first_ready <= 1'b0;
        tile_done <= 1'b0;
        tile_stop <= 1'b0;
        row_limit <= 11'd2047;
        group_active <= 1'b0;
        pend_valid <= 1'b0;
        norms_take <= 1'b0;
        alive <= NO_LANES;
    end else begin
        tile_done <= (tile_start & !evaluate) | tile_complete | abandon;
        tile_stop <= abandon;
        norms_take <= group_launch;
        if (tile_start & evaluate) begin
            running <= 1'b1;
            stop_requested <= 1'b0;
            first_ready <= 1'b0;
            row_limit <= 11'd31;
            pend_valid <= 1'b1;
        end else if (tile_complete | abandon) begin
            running <= 1'b0;
            row_limit <= 11'd2047;
        end else begin
            stop_requested <= stop_requested | (running & !detect_enable);
            first_ready <= first_ready | first_capture;
            if (group_end & grp_last_group)
                row_limit <= row_limit + 11'd1;
            if (group_launch & pend_last_group & (pend_y0 == last_row))
                pend_valid <= 1'b0;
        end
        if (group_launch)
            group_active <= 1'b1;
        else if (group_end)
            group_active <= 1'b0;
        if (group_launch)
            alive <= pend_live;
        else if (group_end)
            alive <= NO_LANES;
        else if (transition & (!cur_last_of_sequence | in_trunk) & any_passed)
            alive <= passed;
        else if (transition)
            alive <= survivors;
    end
end

always @(posedge clk) begin
    if (tile_start) begin
        pend_g <= 6'd0;
        pend_y0 <= 10'd0;
    end else if (group_launch & pend_last_group) begin
        pend_g <= 6'd0;
        pend_y0 <= pend_y0 + 10'd1;
    end else if (group_launch) begin
        pend_g <= pend_g + 6'd1;
    end
    if (group_launch) begin
        grp_g <= pend_g;
        grp_y0 <= pend_y0;
        grp_row_zero <= pend_y0 == 10'd0;
        grp_row_low <= pend_y0 <= 10'd1;
        survivors <= pend_live;
    end else if (stage_end & in_trunk & cur_last_of_sequence) begin
        survivors <= passed;
    end
end

// STAGE POSITION
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        info_state <= INFO_READY;
        bus_select <= 1'b0;
    end else begin
        if (group_launch | transition)
            info_state <= INFO_INDEX;
        else if (info_state != INFO_READY)
            info_state <= info_state + 2'd1;
        bus_select <= stage_read & !bus_select & (info_state == INFO_READY) & !start_index & !group_launch & !transition;
    end
end

always @(posedge clk) begin
    if (start_index)
        port_select <= sequence_first[5*start_sequence +: 5];
    else if (info_state == INFO_INDEX)
        port_select <= has_next ? cur_s + 5'd1 : branch_first;
    else if (info_state == INFO_NEXT)
        port_select <= branch_first;
    else if (stage_read & !bus_select)
        port_select <= request_address[4:0];
end

always @(posedge clk) begin
    if (group_launch) begin
        cur_q <= start_q;
        cur_k <= 6'd0;
        cur_s <= start_s;
        cur_limit <= start_limit;
    end else if (advance) begin
        cur_q <= next_q;
        cur_k <= next_k;
        cur_s <= next_s;
        cur_limit <= next_limit;
    end else if (skip) begin
        cur_q <= skip_q;
        cur_k <= 6'd0;
        cur_s <= skip_s;
        cur_limit <= skip_limit;
    end
end

// CLASSIFIER GENERATION
// The word being turned into corner fetches, with its origin already moved to tile coordinates.
reg gen_tilted;
reg [2:0] gen_type;
reg gen_empty;
reg [4:0] gen_width;
reg [4:0] gen_height;
reg [5:0] gen_width_3;
reg [5:0] gen_height_3;
reg [5:0] gen_x;
reg [5:0] gen_x_next;
reg [4:0] gen_y;
reg gen_left;
reg gen_right;
reg gen_extra;
reg [4:0] gen_extra_row;
reg [15:0] gen_threshold;
reg [11:0] gen_left_leaf;
reg [11:0] gen_right_leaf;
reg gen_stage_first;
reg gen_stage_last;
reg [3:0] gen_index;

// GRID SIZE
function [1:0] grid_columns;
    input [2:0] feature;
    begin
        case (feature)
            3'd0: grid_columns = 2'd2;
            3'd2: grid_columns = 2'd3;
            3'd4: grid_columns = 2'd2;
            3'd5: grid_columns = 2'd3;
            default: grid_columns = 2'd1;
        endcase
    end
endfunction

function [1:0] grid_rows;
    input [2:0] feature;
    begin
        case (feature)
            3'd1: grid_rows = 2'd2;
            3'd3: grid_rows = 2'd3;
            3'd4: grid_rows = 2'd2;
            3'd5: grid_rows = 2'd3;
            default: grid_rows = 2'd1;
        endcase
    end
endfunction

// LAUNCH FIELDS
// Both candidate words are prepared in parallel, so that the launch decision only selects. A
// feature with a cell width or height of 0 has all its grid points in coinciding groups whose
// coefficients cancel, so its value is 0 and it is run like a word without cells. Every other
// feature can meet a tile edge only at one known corner: (0, ny) of a tilted feature at column -1,
// the corners (0, j) of an upright one at column -1, and (nx, 0) of a tilted one at column 64.
wire candidate_empty [0:1];
wire [7:0] candidate_x [0:1];
wire [4:0] candidate_y [0:1];
wire candidate_left [0:1];
wire candidate_right [0:1];
wire candidate_extra [0:1];
wire [4:0] candidate_extra_row [0:1];

genvar source;
generate
    for (source = 0; source < 2; source = source + 1) begin : g_source
        wire [23:0] word = source == 1 ? first_word[23:0] : next_word[23:0];
        wire [5:0] group = source == 1 ? pend_g : grp_g;
        wire [9:0] row = source == 1 ? pend_y0 : grp_y0;
        wire tilted = word[0];
        wire [2:0] feature = word[3:1];
        wire [4:0] origin_x = word[8:4];
        wire [4:0] origin_y = word[13:9];
        wire [4:0] width = word[18:14];
        wire [4:0] height = word[23:19];
        wire [1:0] columns = grid_columns(feature);
        wire [1:0] rows = grid_rows(feature);
        wire [6:0] extent_x = columns[1] ? (columns[0] ? {1'b0, width, 1'b0} + {2'd0, width} : {1'b0, width, 1'b0}) : {2'd0, width};
        wire [6:0] extent_y = rows[1] ? (rows[0] ? {1'b0, height, 1'b0} + {2'd0, height} : {1'b0, height, 1'b0}) : {2'd0, height};
        wire first_group = group == 6'd0;

        assign candidate_empty[source] = (feature[2:1] == 2'b11) | (width == 5'd0) | (height == 5'd0);
        assign candidate_x[source] = COLUMN_STEP * {2'd0, group} + {3'd0, origin_x} - 8'd1;
        assign candidate_y[source] = row[4:0] + origin_y - 5'd1;
        assign candidate_left[source] = first_group & (tilted ? {2'd0, origin_x} == extent_y : origin_x == 5'd0);
        assign candidate_right[source] = tilted & (candidate_x[source] + {1'b0, extent_x} == 8'd64);
        assign candidate_extra[source] = tilted & candidate_left[source] & !((row == 10'd0) & ({2'd0, origin_y} + extent_y <= 7'd1));
        assign candidate_extra_row[source] = candidate_y[source] + extent_y[4:0] - 5'd1;
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        gen_active <= 1'b0;
        launch_left <= 10'd0;
        stage_launch_pending <= 1'b0;
        count_evaluation <= 1'b0;
    end else begin
        gen_active <= launch | (gen_active & !gen_finish);
        count_evaluation <= launch;
        if (group_launch)
            launch_left <= {1'b0, start_count};
        else if (transition)
            launch_left <= launch_slot ? {1'b0, new_count} : new_count_more;
        else if (launch_slot)
            launch_left <= launch_left - 10'd1;
        stage_launch_pending <= pending_now & !launch_slot & !group_end & !group_launch;
    end
end

wire [3:0] launch_shape = group_launch ? first_word[3:0] : next_word[3:0];
wire [49:0] launch_fields = group_launch ? first_word[63:14] : next_word[63:14];
wire [5:0] launch_x = group_launch ? candidate_x[1][5:0] : candidate_x[0][5:0];

always @(posedge clk) begin
    if (launch) begin
        gen_tilted <= launch_shape[0];
        gen_type <= launch_shape[3:1];
        gen_empty <= group_launch ? candidate_empty[1] : candidate_empty[0];
        gen_width <= launch_fields[4:0];
        gen_height <= launch_fields[9:5];
        gen_width_3 <= {launch_fields[4:0], 1'b0} + {1'b0, launch_fields[4:0]};
        gen_height_3 <= {launch_fields[9:5], 1'b0} + {1'b0, launch_fields[9:5]};
        gen_x <= launch_x;
        gen_x_next <= launch_x + 6'd4;
        gen_y <= group_launch ? candidate_y[1] : candidate_y[0];
        gen_left <= group_launch ? candidate_left[1] : candidate_left[0];
        gen_right <= group_launch ? candidate_right[1] : candidate_right[0];
        gen_extra <= group_launch ? candidate_extra[1] : candidate_extra[0];
        gen_extra_row <= group_launch ? candidate_extra_row[1] : candidate_extra_row[0];
        gen_threshold <= launch_fields[25:10];
        gen_left_leaf <= launch_fields[37:26];
        gen_right_leaf <= launch_fields[49:38];
        gen_stage_first <= group_launch | pending_now;
        gen_stage_last <= group_launch ? start_count == 9'd0 : transition ? new_count == 9'd0 : launch_left == 10'd1;
    end
end

// CORNER TABLE
// Grid point (i, j) and its coefficient for each corner of each feature type. A coefficient is
// coded as its sign, the shift of a first copy of the value (1, 2 or 4) and a second copy (none,
// 2 or 8), which is the form the lanes add.
localparam [4:0] PLUS_1 = 5'b0_00_00;
localparam [4:0] MINUS_1 = 5'b1_00_00;
localparam [4:0] PLUS_2 = 5'b0_01_00;
localparam [4:0] MINUS_2 = 5'b1_01_00;
localparam [4:0] PLUS_3 = 5'b0_00_01;
localparam [4:0] MINUS_3 = 5'b1_00_01;
localparam [4:0] PLUS_4 = 5'b0_10_00;
localparam [4:0] PLUS_9 = 5'b0_00_10;
localparam [4:0] MINUS_9 = 5'b1_00_10;

function [8:0] corner;
    input [2:0] feature;
    input [3:0] index;
    begin
        case ({feature, index})
            {3'd0, 4'd0}: corner = {2'd0, 2'd0, PLUS_1};
            {3'd0, 4'd1}: corner = {2'd1, 2'd0, MINUS_2};
            {3'd0, 4'd2}: corner = {2'd2, 2'd0, PLUS_1};
            {3'd0, 4'd3}: corner = {2'd0, 2'd1, MINUS_1};
            {3'd0, 4'd4}: corner = {2'd1, 2'd1, PLUS_2};
            {3'd0, 4'd5}: corner = {2'd2, 2'd1, MINUS_1};
            {3'd1, 4'd0}: corner = {2'd0, 2'd0, PLUS_1};
            {3'd1, 4'd1}: corner = {2'd1, 2'd0, MINUS_1};
            {3'd1, 4'd2}: corner = {2'd0, 2'd1, MINUS_2};
            {3'd1, 4'd3}: corner = {2'd1, 2'd1, PLUS_2};
            {3'd1, 4'd4}: corner = {2'd0, 2'd2, PLUS_1};
            {3'd1, 4'd5}: corner = {2'd1, 2'd2, MINUS_1};
            {3'd2, 4'd0}: corner = {2'd0, 2'd0, MINUS_1};
            {3'd2, 4'd1}: corner = {2'd1, 2'd0, PLUS_3};
            {3'd2, 4'd2}: corner = {2'd2, 2'd0, MINUS_3};
            {3'd2, 4'd3}: corner = {2'd3, 2'd0, PLUS_1};
            {3'd2, 4'd4}: corner = {2'd0, 2'd1, PLUS_1};
            {3'd2, 4'd5}: corner = {2'd1, 2'd1, MINUS_3};
            {3'd2, 4'd6}: corner = {2'd2, 2'd1, PLUS_3};
            {3'd2, 4'd7}: corner = {2'd3, 2'd1, MINUS_1};
            {3'd3, 4'd0}: corner = {2'd0, 2'd0, MINUS_1};
            {3'd3, 4'd1}: corner = {2'd1, 2'd0, PLUS_1};
            {3'd3, 4'd2}: corner = {2'd0, 2'd1, PLUS_3};
            {3'd3, 4'd3}: corner = {2'd1, 2'd1, MINUS_3};
            {3'd3, 4'd4}: corner = {2'd0, 2'd2, MINUS_3};
            {3'd3, 4'd5}: corner = {2'd1, 2'd2, PLUS_3};
            {3'd3, 4'd6}: corner = {2'd0, 2'd3, PLUS_1};
            {3'd3, 4'd7}: corner = {2'd1, 2'd3, MINUS_1};
            {3'd4, 4'd0}: corner = {2'd0, 2'd0, PLUS_1};
            {3'd4, 4'd1}: corner = {2'd1, 2'd0, MINUS_2};
            {3'd4, 4'd2}: corner = {2'd2, 2'd0, PLUS_1};
            {3'd4, 4'd3}: corner = {2'd0, 2'd1, MINUS_2};
            {3'd4, 4'd4}: corner = {2'd1, 2'd1, PLUS_4};
            {3'd4, 4'd5}: corner = {2'd2, 2'd1, MINUS_2};
            {3'd4, 4'd6}: corner = {2'd0, 2'd2, PLUS_1};
            {3'd4, 4'd7}: corner = {2'd1, 2'd2, MINUS_2};
            {3'd4, 4'd8}: corner = {2'd2, 2'd2, PLUS_1};
            {3'd5, 4'd0}: corner = {2'd0, 2'd0, MINUS_1};
            {3'd5, 4'd1}: corner = {2'd3, 2'd0, PLUS_1};
            {3'd5, 4'd2}: corner = {2'd1, 2'd1, PLUS_9};
            {3'd5, 4'd3}: corner = {2'd2, 2'd1, MINUS_9};
            {3'd5, 4'd4}: corner = {2'd1, 2'd2, MINUS_9};
            {3'd5, 4'd5}: corner = {2'd2, 2'd2, PLUS_9};
            {3'd5, 4'd6}: corner = {2'd0, 2'd3, PLUS_1};
            {3'd5, 4'd7}: corner = {2'd3, 2'd3, MINUS_1};
            default: corner = 9'd0;
        endcase
    end
endfunction

reg [3:0] corner_count;

always @(*) begin
    case (gen_type)
        3'd0: corner_count = 4'd6;
        3'd1: corner_count = 4'd6;
        3'd2: corner_count = 4'd8;
        3'd3: corner_count = 4'd8;
        3'd4: corner_count = 4'd9;
        3'd5: corner_count = 4'd8;
        default: corner_count = 4'd0;
    endcase
    if (gen_empty)
        corner_count = 4'd0;
end

// CORNER ADDRESSES
// Corners 0 and 1 are the grid points at gen_index and the one after. The three-input sums are
// written as a carry-save step and one add, so that the add maps to a parallel-prefix adder.
wire [35:0] main_address [0:1];
wire [1:0] main_rotation [0:1];
wire [LANES-1:0] main_zero [0:1];
wire [4:0] corner_coefficient [0:1];
wire [1:0] grid_last_i = grid_columns(gen_type);
wire [1:0] grid_last_j = grid_rows(gen_type);

// The table is read one cycle ahead: corner_point holds the entry of gen_type at gen_index and
// the one after, loaded with gen_index itself (the same launch, take_b and take_a order) from
// the entries at the next index, so that the table is not in series with the address adds.
wire [3:0] index_next = gen_index + 4'd1;
wire [3:0] index_after = gen_index + 4'd2;
wire take_a;
wire take_b;
reg [8:0] corner_point [0:1];

genvar slot;
generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_corner
        localparam [3:0] STEP = slot;
        always @(posedge clk) begin
            if (launch)
                corner_point[slot] <= corner(launch_shape[3:1], STEP);
            else if (take_b)
                corner_point[slot] <= corner(gen_type, index_after + STEP);
            else if (take_a)
                corner_point[slot] <= corner(gen_type, index_next + STEP);
        end
        wire [8:0] point = corner_point[slot];
        wire [1:0] grid_i = point[8:7];
        wire [1:0] grid_j = point[6:5];
        wire [5:0] offset_i = grid_i[1] ? (grid_i[0] ? gen_width_3 : {gen_width, 1'b0}) : (grid_i[0] ? {1'b0, gen_width} : 6'd0);
        wire [5:0] offset_j = grid_j[1] ? (grid_j[0] ? gen_height_3 : {gen_height, 1'b0}) : (grid_j[0] ? {1'b0, gen_height} : 6'd0);

        // x = gen_x + offset_i - offset_j for a tilted feature, the subtraction as complement plus
        // one; only the column within the row and the rotation are needed, so six bits suffice
        wire [5:0] x_term = gen_tilted ? ~offset_j : 6'h3f;
        wire [5:0] x_sum = gen_x ^ offset_i ^ x_term;
        wire [4:0] x_carry = (gen_x[4:0] & offset_i[4:0]) | (gen_x[4:0] & x_term[4:0]) | (offset_i[4:0] & x_term[4:0]);
        wire [5:0] x = x_sum + {x_carry, 1'b1};
        wire [5:0] x_next_sum = gen_x_next ^ offset_i ^ x_term;
        wire [4:0] x_next_carry = (gen_x_next[4:0] & offset_i[4:0]) | (gen_x_next[4:0] & x_term[4:0]) | (offset_i[4:0] & x_term[4:0]);
        /* verilator lint_off UNUSEDSIGNAL */
        wire [5:0] x_next = x_next_sum + {x_next_carry, 1'b1};
        /* verilator lint_on UNUSEDSIGNAL */

        // y = gen_y + offset_j, plus offset_i for a tilted feature
        wire [4:0] y_term = gen_tilted ? offset_i[4:0] : 5'd0;
        wire [4:0] y_sum = gen_y ^ offset_j[4:0] ^ y_term;
        wire [3:0] y_carry = (gen_y[3:0] & offset_j[3:0]) | (gen_y[3:0] & y_term[3:0]) | (offset_j[3:0] & y_term[3:0]);
        wire [4:0] y = y_sum + {y_carry, 1'b0};
        wire [4:0] y_above = y - 5'd1;

        wire row_outside = grp_row_zero & (y == 5'd31);
        wire above_outside = row_outside | (grp_row_low & (y == 5'd0));
        wire left_edge = gen_left & (grid_i == 2'd0) & (!gen_tilted | (grid_j == grid_last_j));
        wire right_edge = gen_right & (grid_i == grid_last_i) & (grid_j == 2'd0);
        wire [1:0] rotation = x[1:0];
        wire [3:0] column = x[5:2];
        wire [3:0] column_next = x_next[5:2];

        // Bank b reads column div 4 of its own lane, one further for banks left of the rotation.
        wire [8:0] bank_0 = {y, rotation > 2'd0 ? column_next : column};
        wire [8:0] bank_1 = {y, rotation > 2'd1 ? column_next : column};
        wire [8:0] bank_2 = {y, rotation > 2'd2 ? column_next : column};
        wire [8:0] bank_3 = right_edge ? {y_above, 4'd15} : {y, column};

        assign main_address[slot] = {bank_3, bank_2, bank_1, bank_0};
        assign main_rotation[slot] = right_edge ? 2'd3 : rotation;
        assign main_zero[slot] = {LANES{row_outside}} | (FIRST_LANE & {LANES{left_edge | (right_edge & above_outside)}});
        assign corner_coefficient[slot] = point[4:0];
    end
endgenerate

// FETCH ITEMS
// Items A and B are the next two fetches of the word. The fetch for lane 0 alone of a tilted
// corner on column -1 comes after the grid points.
reg f1_present;
reg f1_fetch;
reg f1_first;
reg f1_last;
reg [35:0] f1_address;
reg [1:0] f1_rotation;
reg [LANES-1:0] f1_zero;
reg [4:0] f1_coefficient;
reg f0_present;
reg f0_fetch;
reg f0_last;
reg [35:0] f0_address;
reg [1:0] f0_rotation;
reg [LANES-1:0] f0_zero;
reg [4:0] f0_coefficient;
reg f_tilted;

wire empty_word = corner_count == 4'd0;
wire [3:0] item_count = corner_count + {3'd0, gen_extra};
wire a_extra = gen_extra & (gen_index == corner_count);
wire b_extra = gen_extra & (index_next == corner_count);
wire a_last = empty_word | (index_next == item_count);
wire b_last = index_after == item_count;

wire [35:0] extra_address = {4{gen_extra_row, 4'd0}};
wire [4:0] extra_coefficient = gen_type == 3'd0 ? MINUS_1 : PLUS_1;

wire [35:0] a_address = a_extra ? extra_address : main_address[0];
wire [1:0] a_rotation = a_extra ? 2'd0 : main_rotation[0];
wire [LANES-1:0] a_zero = empty_word ? ALL_LANES : a_extra ? ~FIRST_LANE : main_zero[0];
wire [4:0] a_coefficient = a_extra ? extra_coefficient : corner_coefficient[0];
wire [35:0] b_address = b_extra ? extra_address : main_address[1];
wire [1:0] b_rotation = b_extra ? 2'd0 : main_rotation[1];
wire [LANES-1:0] b_zero = b_extra ? ~FIRST_LANE : main_zero[1];
wire [4:0] b_coefficient = b_extra ? extra_coefficient : corner_coefficient[1];

// Port 0 is free for an item that reads nothing.
wire f0_issued = f0_present & (!f0_fetch | fetch0_grant);
wire consumed = !f0_present | f0_issued;
assign take_a = gen_active & (consumed | !f0_last);
assign take_b = gen_active & consumed & !a_last;

assign gen_finish = (take_a & a_last) | (take_b & b_last);

always @(posedge clk) begin
    if (launch)
        gen_index <= 4'd0;
    else if (take_b)
        gen_index <= index_after;
    else if (take_a)
        gen_index <= index_next;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        f1_present <= 1'b0;
        f0_present <= 1'b0;
    end else if (consumed) begin
        f1_present <= gen_active;
        f0_present <= take_b;
    end else begin
        f1_present <= 1'b1;
        f0_present <= take_a;
    end
end

always @(posedge clk) begin
    if (consumed) begin
        f1_fetch <= !(&a_zero);
        f1_first <= gen_index == 4'd0;
        f1_last <= a_last;
        f1_address <= a_address;
        f1_rotation <= a_rotation;
        f1_zero <= a_zero;
        f1_coefficient <= a_coefficient;
        f0_fetch <= !(&b_zero);
        f0_last <= b_last;
        f0_address <= b_address;
        f0_rotation <= b_rotation;
        f0_zero <= b_zero;
        f0_coefficient <= b_coefficient;
        f_tilted <= gen_tilted;
    end else begin
        f1_fetch <= f0_fetch;
        f1_first <= 1'b0;
        f1_last <= f0_last;
        f1_address <= f0_address;
        f1_rotation <= f0_rotation;
        f1_zero <= f0_zero;
        f1_coefficient <= f0_coefficient;
        f0_fetch <= !(&a_zero);
        f0_last <= a_last;
        f0_address <= a_address;
        f0_rotation <= a_rotation;
        f0_zero <= a_zero;
        f0_coefficient <= a_coefficient;
    end
end

assign fetch1_valid = f1_present & f1_fetch;
assign fetch1_tilted = f_tilted;
assign fetch1_address = f1_address;
assign fetch0_valid = f0_present & f0_fetch;
assign fetch0_tilted = f_tilted;
assign fetch0_address = f0_address;

// CLASSIFIER OF THE FETCH ITEMS
reg [15:0] fetch_threshold;
reg [11:0] fetch_left;
reg [11:0] fetch_right;
reg fetch_stage_first;
reg fetch_stage_last;

always @(posedge clk) begin
    if (gen_finish) begin
        fetch_threshold <= gen_threshold;
        fetch_left <= gen_left_leaf;
        fetch_right <= gen_right_leaf;
        fetch_stage_first <= gen_stage_first;
        fetch_stage_last <= gen_stage_last;
    end
end

// ISSUE PIPELINE
wire issue_last = (f1_present & f1_last) | (f0_issued & f0_last);

reg i1_first;
reg [4:0] i1_coefficient_1;
reg [4:0] i1_coefficient_0;
reg i2_first;
reg [4:0] i2_coefficient_1;
reg [4:0] i2_coefficient_0;

always @(posedge clk) begin
    issue_tilted <= f_tilted;
    issue_rotation_1 <= f1_rotation;
    issue_rotation_0 <= f0_rotation;
    issue_zero_1 <= f1_present ? f1_zero : ALL_LANES;
    issue_zero_0 <= f0_issued ? f0_zero : ALL_LANES;
    i1_first <= f1_present & f1_first;
    i1_coefficient_1 <= f1_coefficient;
    i1_coefficient_0 <= f0_coefficient;
    i2_first <= i1_first;
    i2_coefficient_1 <= i1_coefficient_1;
    i2_coefficient_0 <= i1_coefficient_0;
end

assign lane_first = i2_first;
assign lane_coefficient_1 = i2_coefficient_1;
assign lane_coefficient_0 = i2_coefficient_0;

reg [15:0] c1_threshold;
reg [11:0] c1_left;
reg [11:0] c1_right;
reg c1_stage_first;
reg c1_stage_last;
reg [15:0] c2_threshold;
reg [11:0] c2_left;
reg [11:0] c2_right;
reg c2_stage_first;
reg c2_stage_last;
reg [11:0] c3_left;
reg [11:0] c3_right;
reg c3_stage_first;
reg c3_stage_last;
reg [11:0] c4_left;
reg [11:0] c4_right;
reg [21:0] c4_need_left;
reg [21:0] c4_need_right;
reg c4_stage_first;
reg c4_stage_last;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        c1_valid <= 1'b0;
        c2_valid <= 1'b0;
        c3_valid <= 1'b0;
        c4_valid <= 1'b0;
        c5_valid <= 1'b0;
    end else begin
        c1_valid <= issue_last;
        c2_valid <= c1_valid;
        c3_valid <= c2_valid;
        c4_valid <= c3_valid;
        c5_valid <= c4_valid;
    end
end

always @(posedge clk) begin
    if (issue_last) begin
        c1_threshold <= fetch_threshold;
        c1_left <= fetch_left;
        c1_right <= fetch_right;
        c1_stage_first <= fetch_stage_first;
        c1_stage_last <= fetch_stage_last;
    end
    if (c1_valid) begin
        c2_threshold <= c1_threshold;
        c2_left <= c1_left;
        c2_right <= c1_right;
        c2_stage_first <= c1_stage_first;
        c2_stage_last <= c1_stage_last;
    end
    if (c2_valid) begin
        c3_left <= c2_left;
        c3_right <= c2_right;
        c3_stage_first <= c2_stage_first;
        c3_stage_last <= c2_stage_last;
    end
    if (c3_valid) begin
        c4_left <= c3_left;
        c4_right <= c3_right;
        c4_need_left <= {cur_limit[20], cur_limit} - {{10{c3_left[11]}}, c3_left};
        c4_need_right <= {cur_limit[20], cur_limit} - {{10{c3_right[11]}}, c3_right};
        c4_stage_first <= c3_stage_first;
        c4_stage_last <= c3_stage_last;
    end
    if (c4_valid)
        c5_stage_last <= c4_stage_last;
end

assign lane_threshold = c2_threshold;
assign lane_compare = c4_valid;
assign lane_compare_stage_first = c4_stage_first;
assign lane_left = c4_left;
assign lane_right = c4_right;
assign lane_need_left = c4_need_left;
assign lane_need_right = c4_need_right;

// DETECTIONS
// A branch's detections leave in lane order once the FIFO has shown room for a whole group.
reg [LANES-1:0] emit_mask;
reg [1:0] emit_pose;
reg [10:0] emit_column;
reg [9:0] emit_row;
reg [LANE_BITS-1:0] emit_lane;
integer emit_index;

wire emit_go = emit_active & (emit_started | room);
wire [LANES-1:0] emit_lowest = emit_mask & (~emit_mask + FIRST_LANE);
wire [LANES-1:0] emit_rest = emit_mask & ~emit_lowest;

always @(*) begin
    emit_lane = {LANE_BITS{1'b0}};
    for (emit_index = 1; emit_index < LANES; emit_index = emit_index + 1)
        emit_lane = emit_lane | (emit_index[LANE_BITS-1:0] & {LANE_BITS{emit_lowest[emit_index]}});
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        emit_active <= 1'b0;
        emit_started <= 1'b0;
        push <= 1'b0;
        count_detection <= 1'b0;
    end else begin
        push <= emit_go;
        count_detection <= emit_go;
        if (emit_now) begin
            emit_active <= 1'b1;
            emit_started <= 1'b0;
        end else if (emit_go) begin
            emit_active <= emit_rest != NO_LANES;
            emit_started <= emit_rest != NO_LANES;
        end
    end
end

always @(posedge clk) begin
    if (emit_now) begin
        emit_mask <= passed;
        emit_pose <= cur_q - 2'd1;
        emit_column <= tile_origin + {3'd0, COLUMN_STEP * {2'd0, grp_g}};
        emit_row <= grp_y0;
    end else if (emit_go) begin
        emit_mask <= emit_rest;
    end
    if (emit_go)
        push_data <= {lane_score[21*emit_lane +: 21], emit_pose, tile_scale, emit_row, emit_column + {{11-LANE_BITS{1'b0}}, emit_lane}};
end

// THROUGHPUT COUNT
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        count_busy <= 1'b0;
    else
        count_busy <= running & !emit_waiting & (group_active | (pend_valid & pend_rows_ready));
end

endmodule
