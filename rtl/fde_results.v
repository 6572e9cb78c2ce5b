// Detection FIFO of sixteen entries, the last of which is the output register.
module fde_results (
    input clk,
    input rst_n,
    input push,
    input [47:0] push_data,
    output reg room,
    output reg [4:0] level,
    output reg det_valid,
    input det_ready,
    output reg [47:0] det_data
);

// STORE
reg [47:0] entries [0:14];
reg [3:0] write_pointer;
reg [3:0] read_pointer;

// Every push behind a full output register is stored, even when the register is taken in
// the same cycle and loads the pushed word directly. The entry is then consumed at once,
// which keeps det_ready away from the store enables.
wire take = det_valid && det_ready;
wire output_free = !det_valid || take;
wire store_empty = level == {4'd0, det_valid};
wire store = push && det_valid;
wire refill = output_free && (store || !store_empty);
wire [4:0] level_next = level + {4'd0, push} - {4'd0, take};

// CONTROL
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        det_valid <= 1'b0;
        level <= 5'd0;
        room <= 1'b1;
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
    end
    else begin
        if (output_free) begin
            det_valid <= push || !store_empty;
        end
        level <= level_next;
        room <= level_next <= 5'd12;

        if (store) begin
            write_pointer <= write_pointer == 4'd14 ? 4'd0 : write_pointer + 4'd1;
        end
        if (refill) begin
            read_pointer <= read_pointer == 4'd14 ? 4'd0 : read_pointer + 4'd1;
        end
    end
end

// DATA
always @(posedge clk) begin
    if (store) begin
        entries[write_pointer] <= push_data;
    end

    if (output_free) begin
        det_data <= store_empty ? push_data : entries[read_pointer];
    end
end

endmodule
