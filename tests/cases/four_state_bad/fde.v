// Bad input for the four-state check: pix_ready comes from a register that no reset reaches.
module fde (
    input clk,
    input rst_n,
    input pix_valid,
    output reg pix_ready,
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

    always @(posedge clk)
        pix_ready <= pix_ready;

    assign det_valid = 1'b0;
    assign det_data = 48'd0;
    assign reg_ack = 1'b0;
    assign reg_rdata = 32'd0;
    assign scan_out = 8'd0;

endmodule
