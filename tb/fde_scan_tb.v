// Scan shift check that every chain of the stitched fde returns what was shifted into it.
`timescale 1ns/1ps
module fde_scan_tb;

    localparam integer CHAINS = 8;
    localparam integer MAX_SHIFTS = 8192;
    localparam integer COMPARES = 256;     // bits checked at each scan_out

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

    wire pix_ready;
    wire det_valid;
    wire [47:0] det_data;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [CHAINS-1:0] scan_out;

    // Shift mode runs both clocks at 40 ns
    always #20.0 clk = ~clk;
    always #20.0 reg_clk = ~reg_clk;

    // Test mode bypasses the reset synchronizers, so both resets stay high
    fde dut (
        .clk(clk),
        .rst_n(1'b1),
        .pix_valid(1'b0),
        .pix_ready(pix_ready),
        .pix_data(32'd0),
        .pix_first(1'b0),
        .pix_last(1'b0),
        .det_valid(det_valid),
        .det_ready(1'b1),
        .det_data(det_data),
        .reg_clk(reg_clk),
        .reg_rst_n(1'b1),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(12'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // CHAIN LENGTHS
    reg [31:0] length [0:CHAINS-1];
    reg [1023:0] length_file;
    integer chain;
    integer longest;
    integer shifts;
    integer setup_errors;

    initial begin
        if (!$value$plusargs("lengths=%s", length_file)) begin
            $display("SCAN FAIL: no +lengths=FILE");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) length[chain] = 32'hx;
        $readmemh(length_file, length);
        longest = 0;
        setup_errors = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^length[chain] === 1'bx || length[chain] == 0) begin
                $display("SCAN FAIL chain %0d: no length", chain);
                setup_errors = setup_errors + 1;
            end
            else if (length[chain] > longest) longest = length[chain];
        end
        shifts = longest + COMPARES;
        if (shifts > MAX_SHIFTS) begin
            $display("SCAN FAIL: %0d shifts exceed MAX_SHIFTS", shifts);
            setup_errors = setup_errors + 1;
        end
        if (setup_errors) $finish;
    end

    // SHIFT
    // scan_in changes on the falling edge. A bit driven before shift s leaves
    // chain c after length[c] rising edges, so it is read at the falling edge
    // of shift s + length[c].
    reg [CHAINS-1:0] pattern [0:MAX_SHIFTS-1];
    integer compared [0:CHAINS-1];
    integer wrong [0:CHAINS-1];
    integer first_wrong [0:CHAINS-1];
    reg expected [0:CHAINS-1];
    reg got [0:CHAINS-1];
    integer seed;
    integer shift;
    integer failed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        #1;
        for (shift = 0; shift < shifts; shift = shift + 1) pattern[shift] = $random(seed);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            wrong[chain] = 0;
        end

        for (shift = 0; shift <= shifts; shift = shift + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (shift >= length[chain]) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== pattern[shift - length[chain]][chain]) begin
                        if (wrong[chain] == 0) begin
                            first_wrong[chain] = shift;
                            expected[chain] = pattern[shift - length[chain]][chain];
                            got[chain] = scan_out[chain];
                        end
                        wrong[chain] = wrong[chain] + 1;
                    end
                end
            end
            if (shift < shifts) scan_in = pattern[shift];
        end

        // RESULTS
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (wrong[chain] == 0)
                $display("SCAN PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
            else begin
                $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d (expected %b, got %b)",
                    chain, length[chain], wrong[chain], compared[chain], first_wrong[chain], expected[chain], got[chain]);
                failed = failed + 1;
            end
        end
        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
