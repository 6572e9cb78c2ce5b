// Band store of the upright and tilted integrals with port-0 arbitration.
module fde_band_store (
    input clk,
    input rst_n,
    input write_valid,
    input [4:0] write_slot,
    input [3:0] write_beat,
    input [127:0] write_upright,
    input [127:0] write_tilted,
    input variance_read,
    input [8:0] variance_address,
    output variance_grant,
    input fetch0_valid,
    input fetch0_tilted,
    input [35:0] fetch0_address,
    output fetch0_grant,
    input fetch1_valid,
    input fetch1_tilted,
    input [35:0] fetch1_address,
    output reg [71:0] port1_upright,
    output reg [71:0] port1_tilted,
    output reg [71:0] port0_upright,
    output reg [71:0] port0_tilted,
    output reg [31:0] port0_pixels
);

// PORT 0 ARBITRATION
wire [8:0] write_address = {write_slot, write_beat};

assign variance_grant = !write_valid;
assign fetch0_grant = !write_valid && !variance_read;

wire upright_enable0 = write_valid || variance_read || (fetch0_valid && !fetch0_tilted);
wire tilted_enable0 = write_valid || (fetch0_valid && fetch0_tilted && !variance_read);
wire upright_enable1 = fetch1_valid && !fetch1_tilted;
wire tilted_enable1 = fetch1_valid && fetch1_tilted;

wire [35:0] upright_address0;
wire [35:0] tilted_address0;

genvar bank;
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_address
        wire [8:0] fetch_address = fetch0_address[9*bank +: 9];
        wire [8:0] read_address = variance_read ? variance_address : fetch_address;
        assign upright_address0[9*bank +: 9] = write_valid ? write_address : read_address;
        assign tilted_address0[9*bank +: 9] = write_valid ? write_address : fetch_address;
    end
endgenerate

// BANKS
wire [127:0] upright_data0;
wire [127:0] upright_data1;
wire [127:0] tilted_data0;
wire [127:0] tilted_data1;

fde_sram_512x32 u_upright_0 (
    .clk(clk),
    .port0_enable(upright_enable0),
    .port0_write(write_valid),
    .port0_mask(4'hf),
    .port0_address(upright_address0[8:0]),
    .port0_wdata(write_upright[31:0]),
    .port0_rdata(upright_data0[31:0]),
    .port1_enable(upright_enable1),
    .port1_address(fetch1_address[8:0]),
    .port1_rdata(upright_data1[31:0])
);

fde_sram_512x32 u_upright_1 (
    .clk(clk),
    .port0_enable(upright_enable0),
    .port0_write(write_valid),
    .port0_mask(4'hf),
    .port0_address(upright_address0[17:9]),
    .port0_wdata(write_upright[63:32]),
    .port0_rdata(upright_data0[63:32]),
    .port1_enable(upright_enable1),
    .port1_address(fetch1_address[17:9]),
    .port1_rdata(upright_data1[63:32])
);

fde_sram_512x32 u_upright_2 (
    .clk(clk),
    .port0_enable(upright_enable0),
    .port0_write(write_valid),
    .port0_mask(4'hf),
    .port0_address(upright_address0[26:18]),
    .port0_wdata(write_upright[95:64]),
    .port0_rdata(upright_data0[95:64]),
    .port1_enable(upright_enable1),
    .port1_address(fetch1_address[26:18]),
    .port1_rdata(upright_data1[95:64])
);

fde_sram_512x32 u_upright_3 (
    .clk(clk),
    .port0_enable(upright_enable0),
    .port0_write(write_valid),
    .port0_mask(4'hf),
    .port0_address(upright_address0[35:27]),
    .port0_wdata(write_upright[127:96]),
    .port0_rdata(upright_data0[127:96]),
    .port1_enable(upright_enable1),
    .port1_address(fetch1_address[35:27]),
    .port1_rdata(upright_data1[127:96])
);

fde_sram_512x32 u_tilted_0 (
    .clk(clk),
    .port0_enable(tilted_enable0),
    .port0_write(write_valid),
    .port0_mask(4'hf),
    .port0_address(tilted_address0[8:0]),
    .port0_wdata(write_tilted[31:0]),
    .port0_rdata(tilted_data0[31:0]),
    .port1_enable(tilted_enable1),
    .port1_address(fetch1_address[8:0]),
    .port1_rdata(tilted_data1[31:0])
);

fde_sram_512x32 u_tilted_1 (
    .clk(clk),
    .port0_enable(tilted_enable0),
    .port0_write(write_valid),
    .port0_mask(4'hf),
    .port0_address(tilted_address0[17:9]),
    .port0_wdata(write_tilted[63:32]),
    .port0_rdata(tilted_data0[63:32]),
    .port1_enable(tilted_enable1),
    .port1_address(fetch1_address[17:9]),
    .port1_rdata(tilted_data1[63:32])
);

fde_sram_512x32 u_tilted_2 (
    .clk(clk),
    .port0_enable(tilted_enable0),
    .port0_write(write_valid),
    .port0_mask(4'hf),
    .port0_address(tilted_address0[26:18]),
    .port0_wdata(write_tilted[95:64]),
    .port0_rdata(tilted_data0[95:64]),
    .port1_enable(tilted_enable1),
    .port1_address(fetch1_address[26:18]),
    .port1_rdata(tilted_data1[95:64])
);

fde_sram_512x32 u_tilted_3 (
    .clk(clk),
    .port0_enable(tilted_enable0),
    .port0_write(write_valid),
    .port0_mask(4'hf),
    .port0_address(tilted_address0[35:27]),
    .port0_wdata(write_tilted[127:96]),
    .port0_rdata(tilted_data0[127:96]),
    .port1_enable(tilted_enable1),
    .port1_address(fetch1_address[35:27]),
    .port1_rdata(tilted_data1[127:96])
);

// CAPTURE
// The flops take every cycle, so a read of cycle t shows in cycle t+1 and a
// cycle without a read leaves data that nobody uses.
always @(posedge clk) begin
    port0_upright <= {upright_data0[113:96], upright_data0[81:64], upright_data0[49:32], upright_data0[17:0]};
    port0_pixels <= {upright_data0[121:114], upright_data0[89:82], upright_data0[57:50], upright_data0[25:18]};
    port0_tilted <= {tilted_data0[113:96], tilted_data0[81:64], tilted_data0[49:32], tilted_data0[17:0]};
    port1_upright <= {upright_data1[113:96], upright_data1[81:64], upright_data1[49:32], upright_data1[17:0]};
    port1_tilted <= {tilted_data1[113:96], tilted_data1[81:64], tilted_data1[49:32], tilted_data1[17:0]};
end

endmodule
