// Register port: the four-phase handshake on reg_clk and the core registers on clk.
module fde_regs (
    input reg_clk,
    input reg_rst_n,
    input reg_req,
    input reg_write,
    input [11:0] reg_addr,
    input [31:0] reg_wdata,
    output reg reg_ack,
    output reg [31:0] reg_rdata,
    input clk,
    input rst_n,
    output detect_enable,
    input seq_running,
    input seq_idle,
    input framing_error,
    input [4:0] fifo_level,
    input count_busy,
    input count_evaluation,
    input count_detection,
    output reg bus_valid,
    output bus_write,
    output [11:0] bus_addr,
    output [31:0] bus_wdata,
    input bus_done,
    input [31:0] bus_rdata
);

localparam ID_VALUE = 32'h0FDE0001;

localparam ADDRESS_ID = 12'h000;
localparam ADDRESS_CONTROL = 12'h001;
localparam ADDRESS_STATUS = 12'h002;
localparam ADDRESS_REG_STATUS = 12'h003;
localparam ADDRESS_BUSY_CYCLES = 12'h004;
localparam ADDRESS_EVALUATIONS = 12'h005;
localparam ADDRESS_DETECTIONS = 12'h006;

// CROSSINGS
reg request;                // register domain to core
reg acknowledge;            // core to register domain
reg [31:0] read_data;       // core, held while acknowledge is high
wire request_seen;
wire acknowledge_seen;
wire core_running;          // core out of reset, seen from reg_clk

fde_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
);

fde_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
);

fde_sync u_core_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(rst_n),
    .q(core_running)
);

// REGISTER DOMAIN
// A core access starts only while the core is seen out of reset. This also keeps the held
// request still during a register-domain reset, when the core may be sampling it.
reg held_write;
reg [11:0] held_address;
reg [31:0] held_wdata;

wire port_idle = !request && !reg_ack;
wire local_access = reg_addr == ADDRESS_REG_STATUS;
wire start_local = port_idle && reg_req && local_access;
wire start_core = port_idle && reg_req && !local_access && core_running && !acknowledge_seen;
wire finish_core = request && !reg_ack && acknowledge_seen;

always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
        request <= 1'b0;
        reg_ack <= 1'b0;
    end
    else begin
        if (reg_ack && !reg_req) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end
        else if (start_local || finish_core) begin
            reg_ack <= 1'b1;
        end
        else if (start_core) begin
            request <= 1'b1;
        end
    end
end

always @(posedge reg_clk) begin
    if (start_core) begin
        held_write <= reg_write;
        held_address <= reg_addr;
        held_wdata <= reg_wdata;
    end

    if (start_local) begin
        reg_rdata <= {31'd0, !core_running};
    end
    else if (finish_core) begin
        reg_rdata <= read_data;
    end
end

// CORE ACCESS
// After a core reset the request is ignored for 16 cycles, so that an access the core
// finished just before the reset is not repeated while its read data is being taken.
reg [4:0] wake_count;
reg access_pending;
reg bus_pending;
reg access_write;
reg [11:0] access_address;
reg [31:0] access_wdata;

wire awake = wake_count[4];
wire core_idle = !acknowledge && !access_pending && !bus_pending;
wire capture = awake && request_seen && core_idle;

// DECODE
reg control_enable;
reg control_loaded;
reg refused;
reg framing;
reg [31:0] busy_cycles;
reg [31:0] evaluations;
reg [31:0] detections;

wire stopped = !detect_enable && seq_idle;
wire sequence_access = access_address[11:2] == 10'h004;
wire stage_access = access_address[11:7] == 5'd0 && (access_address[6] != access_address[5]);
wire classifier_access = access_address[11:10] == 2'b01;
wire cascade_access = sequence_access || stage_access || classifier_access;
wire bus_access = cascade_access && (stopped || (!access_write && !classifier_access));
wire refusal = cascade_access && access_write && !stopped;
wire control_write = access_pending && access_write && access_address == ADDRESS_CONTROL;
wire access_done = access_pending && !bus_access;
wire bus_finish = bus_pending && bus_done;

reg [31:0] register_value;

always @(*) begin
    case (access_address)
        ADDRESS_ID: register_value = ID_VALUE;
        ADDRESS_CONTROL: register_value = {30'd0, control_loaded, control_enable};
        ADDRESS_STATUS: register_value = {19'd0, fifo_level, 4'd0, framing, refused, stopped, seq_running};
        ADDRESS_BUSY_CYCLES: register_value = busy_cycles;
        ADDRESS_EVALUATIONS: register_value = evaluations;
        ADDRESS_DETECTIONS: register_value = detections;
        default: register_value = 32'd0;
    endcase
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        wake_count <= 5'd0;
        access_pending <= 1'b0;
        bus_pending <= 1'b0;
        bus_valid <= 1'b0;
        acknowledge <= 1'b0;
    end
    else begin
        if (!awake) begin
            wake_count <= wake_count + 5'd1;
        end

        access_pending <= capture;
        bus_valid <= access_pending && bus_access;

        if (access_pending && bus_access) begin
            bus_pending <= 1'b1;
        end
        else if (bus_done) begin
            bus_pending <= 1'b0;
        end

        if (access_done || bus_finish) begin
            acknowledge <= request_seen;
        end
        else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (capture) begin
        access_write <= held_write;
        access_address <= held_address;
        access_wdata <= held_wdata;
    end

    if (access_done) begin
        read_data <= register_value;
    end
    else if (bus_finish) begin
        read_data <= bus_rdata;
    end
end

assign bus_write = access_write;
assign bus_addr = access_address;
assign bus_wdata = access_wdata;

// CORE REGISTERS
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        control_enable <= 1'b0;
        control_loaded <= 1'b0;
        refused <= 1'b0;
        framing <= 1'b0;
        busy_cycles <= 32'd0;
        evaluations <= 32'd0;
        detections <= 32'd0;
    end
    else begin
        if (control_write) begin
            control_enable <= access_wdata[0];
            control_loaded <= access_wdata[1];
        end

        if (access_pending && refusal) begin
            refused <= 1'b1;
        end
        else if (control_write) begin
            refused <= 1'b0;
        end

        if (framing_error) begin
            framing <= 1'b1;
        end
        else if (control_write) begin
            framing <= 1'b0;
        end

        busy_cycles <= busy_cycles + {31'd0, count_busy};
        evaluations <= evaluations + {31'd0, count_evaluation};
        detections <= detections + {31'd0, count_detection};
    end
end

assign detect_enable = control_enable && control_loaded;

endmodule
