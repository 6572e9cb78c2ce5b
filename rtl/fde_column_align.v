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

// BANK SELECTS AT THE CAPTURE STAGE
// Each lane takes one bank word of one image, or zero. The choice is held as
// one select per lane, port, image and bank, so that each bank's gating sits
// beside its capture flops and only the OR of the gated words crosses the
// die to the lanes. A shared image select had to travel out to every bank
// and back within the cycle.
genvar lane;
genvar bank;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        localparam [1:0] OFFSET = lane;
        wire [1:0] bank_1 = issue_rotation_1 + OFFSET;
        wire [1:0] bank_0 = issue_rotation_0 + OFFSET;
        reg [3:0] upright_1;
        reg [3:0] tilted_1;
        reg [3:0] upright_0;
        reg [3:0] tilted_0;
        wire [17:0] gated_1 [0:3];
        wire [17:0] gated_0 [0:3];

        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] INDEX = bank;

            always @(posedge clk) begin
                upright_1[bank] <= !issue_zero_1[lane] && !issue_tilted && bank_1 == INDEX;
                tilted_1[bank] <= !issue_zero_1[lane] && issue_tilted && bank_1 == INDEX;
                upright_0[bank] <= !issue_zero_0[lane] && !issue_tilted && bank_0 == INDEX;
                tilted_0[bank] <= !issue_zero_0[lane] && issue_tilted && bank_0 == INDEX;
            end

            assign gated_1[bank] = ({18{upright_1[bank]}} & port1_upright[18*bank +: 18]) |
                                   ({18{tilted_1[bank]}} & port1_tilted[18*bank +: 18]);
            assign gated_0[bank] = ({18{upright_0[bank]}} & port0_upright[18*bank +: 18]) |
                                   ({18{tilted_0[bank]}} & port0_tilted[18*bank +: 18]);
        end

        always @(posedge clk) begin
            values_1[18*lane +: 18] <= gated_1[0] | gated_1[1] | gated_1[2] | gated_1[3];
            values_0[18*lane +: 18] <= gated_0[0] | gated_0[1] | gated_0[2] | gated_0[3];
        end
    end
endgenerate

endmodule
