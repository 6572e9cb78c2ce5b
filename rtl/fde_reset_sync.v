// Reset synchronizer with asynchronous assertion and synchronous release.
module fde_reset_sync (
    input clk,
    input rst_n,
    input test_mode,
    output rst_sync_n
);

reg stage_1;
reg stage_2;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_1 <= 1'b0;
        stage_2 <= 1'b0;
    end
    else begin
        stage_1 <= 1'b1;
        stage_2 <= stage_1;
    end
end

// Test mode hands the port reset straight to the registers.
assign rst_sync_n = test_mode ? rst_n : stage_2;

endmodule
