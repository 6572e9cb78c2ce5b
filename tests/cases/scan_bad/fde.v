// Bad input for the scan shift check: flop_4_2 takes SCD from flop_4_0, so chain 4 shifts through two flops, not three.
module fde (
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
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    wire gated_clk;

    wire [1:0] chain_0;
    wire [1:0] chain_1;
    wire [1:0] chain_2;
    wire [1:0] chain_3;
    wire [2:0] chain_4;
    wire [1:0] chain_5;
    wire [1:0] chain_6;
    wire [1:0] chain_7;

    sky130_fd_sc_hd__sdlclkp_4 u_gate (
        .CLK(clk),
        .GATE(1'b0),
        .SCE(test_mode),
        .GCLK(gated_clk)
    );

    // CHAIN 0
    sky130_fd_sc_hd__sdfxtp_1 flop_0_0 (.CLK(clk), .D(pix_data[0]), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain_0[0]));
    sky130_fd_sc_hd__sdfxtp_1 flop_0_1 (.CLK(clk), .D(pix_data[1]), .SCD(chain_0[0]), .SCE(scan_en), .Q(chain_0[1]));
    assign scan_out[0] = chain_0[1];

    // CHAIN 1
    sky130_fd_sc_hd__sdfxtp_1 flop_1_0 (.CLK(gated_clk), .D(pix_data[2]), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain_1[0]));
    sky130_fd_sc_hd__sdfxtp_1 flop_1_1 (.CLK(gated_clk), .D(pix_data[3]), .SCD(chain_1[0]), .SCE(scan_en), .Q(chain_1[1]));
    assign scan_out[1] = chain_1[1];

    // CHAIN 2
    sky130_fd_sc_hd__sdfxtp_1 flop_2_0 (.CLK(clk), .D(pix_data[4]), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain_2[0]));
    sky130_fd_sc_hd__sdfxtp_1 flop_2_1 (.CLK(clk), .D(pix_data[5]), .SCD(chain_2[0]), .SCE(scan_en), .Q(chain_2[1]));
    assign scan_out[2] = chain_2[1];

    // CHAIN 3
    sky130_fd_sc_hd__sdfrtp_1 flop_3_0 (.CLK(clk), .D(pix_data[6]), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain_3[0]));
    sky130_fd_sc_hd__sdfrtp_1 flop_3_1 (.CLK(clk), .D(pix_data[7]), .SCD(chain_3[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain_3[1]));
    assign scan_out[3] = chain_3[1];

    // CHAIN 4
    sky130_fd_sc_hd__sdfxtp_1 flop_4_0 (.CLK(clk), .D(pix_data[8]), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain_4[0]));
    sky130_fd_sc_hd__sdfxtp_1 flop_4_1 (.CLK(clk), .D(pix_data[9]), .SCD(chain_4[0]), .SCE(scan_en), .Q(chain_4[1]));
    sky130_fd_sc_hd__sdfxtp_1 flop_4_2 (.CLK(clk), .D(pix_data[10]), .SCD(chain_4[0]), .SCE(scan_en), .Q(chain_4[2]));
    assign scan_out[4] = chain_4[2];

    // CHAIN 5
    sky130_fd_sc_hd__sdfxtp_1 flop_5_0 (.CLK(clk), .D(pix_data[11]), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain_5[0]));
    sky130_fd_sc_hd__sdfxtp_1 flop_5_1 (.CLK(clk), .D(pix_data[12]), .SCD(chain_5[0]), .SCE(scan_en), .Q(chain_5[1]));
    assign scan_out[5] = chain_5[1];

    // CHAIN 6
    sky130_fd_sc_hd__sdfxtp_1 flop_6_0 (.CLK(clk), .D(pix_data[13]), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain_6[0]));
    sky130_fd_sc_hd__sdfxtp_1 flop_6_1 (.CLK(clk), .D(pix_data[14]), .SCD(chain_6[0]), .SCE(scan_en), .Q(chain_6[1]));
    assign scan_out[6] = chain_6[1];

    // CHAIN 7
    sky130_fd_sc_hd__sdfxtp_1 flop_7_0 (.CLK(reg_clk), .D(reg_wdata[15]), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain_7[0]));
    sky130_fd_sc_hd__sdfxtp_1 flop_7_1 (.CLK(reg_clk), .D(reg_wdata[16]), .SCD(chain_7[0]), .SCE(scan_en), .Q(chain_7[1]));
    assign scan_out[7] = chain_7[1];
endmodule
