// Four-state check that no control output of fde is unknown once its resets have acted.
`timescale 1ns/1ps
module fde_four_state_tb;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b1;
    reg reg_rst_n = 1'b1;

    wire pix_ready;
    wire det_valid;
    wire [47:0] det_data;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0] scan_out;

    integer failures = 0;
    integer cycle;

    always #6.0 clk = ~clk;
    always #20.0 reg_clk = ~reg_clk;

    fde dut (
        .clk(clk),
        .rst_n(rst_n),
        .pix_valid(1'b0),
        .pix_ready(pix_ready),
        .pix_data(32'd0),
        .pix_first(1'b0),
        .pix_last(1'b0),
        .det_valid(det_valid),
        .det_ready(1'b1),
        .det_data(det_data),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(12'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // CONTROL OUTPUTS
    task check_known;
        begin
            if (^{pix_ready, det_valid, reg_ack} === 1'bx) begin
                failures = failures + 1;
                $display("FOUR-STATE FAIL at %0t: pix_ready=%b det_valid=%b reg_ack=%b", $time, pix_ready, det_valid, reg_ack);
            end
        end
    endtask

    // Resets fall as real edges, so that every asynchronous reset acts
    initial begin
        #1 rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #1 check_known;
        #98 rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // Both synchronizers have released after three edges of each clock
        #130;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            check_known;
        end

        if (failures == 0)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL: %0d unknown samples", failures);
        $finish;
    end

endmodule
