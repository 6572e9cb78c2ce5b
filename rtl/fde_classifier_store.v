// Weak classifier words in two SRAM macros, bits 31:0 in u_low and 63:32 in u_high.
module fde_classifier_store (
    input clk,
    input read,
    input write_low,
    input write_high,
    input [8:0] address,
    input [31:0] write_data,
    output [63:0] read_data
);

wire [31:0] low_data;
wire [31:0] high_data;

// Port 1 of the classifier SRAMs is not used.
/* verilator lint_off PINCONNECTEMPTY */

fde_sram_512x32 u_low (
    .clk(clk),
    .port0_enable(read | write_low),
    .port0_write(write_low),
    .port0_mask(4'hf),
    .port0_address(address),
    .port0_wdata(write_data),
    .port0_rdata(low_data),
    .port1_enable(1'b0),
    .port1_address(9'd0),
    .port1_rdata()
);

fde_sram_512x32 u_high (
    .clk(clk),
    .port0_enable(read | write_high),
    .port0_write(write_high),
    .port0_mask(4'hf),
    .port0_address(address),
    .port0_wdata(write_data),
    .port0_rdata(high_data),
    .port1_enable(1'b0),
    .port1_address(9'd0),
    .port1_rdata()
);

/* verilator lint_on PINCONNECTEMPTY */

assign read_data = {high_data, low_data};

endmodule
