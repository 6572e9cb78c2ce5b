// Rotates the four bank words of each fetch onto the lanes and forces the corners outside the tile to zero.
module fde_column_align #(
    parameter LANES = 2
) (
    input clk,
    input issue_tilted,
    input [1:0] issue_rotation_1,
    input [1:0] issue_rotation_0,
    input [LANES-1:0] issue_zero_1,
    input [LANES-1:0] issue_zero_0,
    input [71:0] port1_upright,
    input [71:0] port1_tilted,
    input [71:0] port0_upright,
    input [71:0] port0_tilted,
    output reg [18*LANES-1:0] values_1,
    output reg [18*LANES-1:0] values_0
);

// CONTROLS AT THE CAPTURE STAGE
reg tilted;
reg [1:0] rotation_1;
reg [1:0] rotation_0;
reg [LANES-1:0] zero_1;
reg [LANES-1:0] zero_0;

always @(posedge clk) begin
    tilted <= issue_tilted;
    rotation_1 <= issue_rotation_1;
    rotation_0 <= issue_rotation_0;
    zero_1 <= issue_zero_1;
    zero_0 <= issue_zero_0;
end

// IMAGE SELECT
wire [71:0] banks_1 = tilted ? port1_tilted : port1_upright;
wire [71:0] banks_0 = tilted ? port0_tilted : port0_upright;

// ROTATION TO THE LANES
genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        localparam [1:0] OFFSET = lane;
        wire [1:0] bank_1 = rotation_1 + OFFSET;
        wire [1:0] bank_0 = rotation_0 + OFFSET;
        wire [17:0] word_1 = banks_1[18*bank_1 +: 18];
        wire [17:0] word_0 = banks_0[18*bank_0 +: 18];

        always @(posedge clk) begin
            values_1[18*lane +: 18] <= zero_1[lane] ? 18'd0 : word_1;
            values_0[18*lane +: 18] <= zero_0[lane] ? 18'd0 : word_0;
        end
    end
endgenerate

endmodule
