module partition_ctrl (
    input        clk,
    input        rst_n,

    input        cmd_valid,
    input        cmd_kind,
    input        cmd_parity,
    input  [1:0] cmd_group,
    input        sweep_active,
    output       group_done,

    input        slots_full,
    input        engine_done,
    input        drain_done,

    output       sweep_started,
    output       sweep_kind,
    output       sweep_parity,
    output [1:0] sweep_group,
    output       engine_start,
    output       computing,
    output       draining
);

reg       started;
reg       kind;
reg       parity;
reg [1:0] group;
reg       phase_load;
reg       phase_compute;
reg       phase_drain;
reg       phase_done;
reg       start_pulse;

// command
always @(posedge clk) begin
    if (!rst_n) begin
        started <= 1'b0;
    end else if (cmd_valid) begin
        started <= 1'b1;
    end else if (!sweep_active) begin
        started <= 1'b0;
    end
end

always @(posedge clk) begin
    if (cmd_valid) begin
        kind <= cmd_kind;
        parity <= cmd_parity;
        group <= cmd_group;
    end
end

// group phases
wire load_end = phase_load & slots_full;
wire compute_end = phase_compute & engine_done;
wire drain_end = phase_drain & drain_done;

always @(posedge clk) begin
    if (!rst_n) begin
        phase_load <= 1'b0;
        phase_compute <= 1'b0;
        phase_drain <= 1'b0;
        phase_done <= 1'b0;
        start_pulse <= 1'b0;
    end else if (cmd_valid) begin
        phase_load <= 1'b1;
        phase_compute <= 1'b0;
        phase_drain <= 1'b0;
        phase_done <= 1'b0;
        start_pulse <= 1'b0;
    end else begin
        phase_load <= phase_load & ~load_end;
        phase_compute <= (phase_compute & ~compute_end) | load_end;
        phase_drain <= (phase_drain & ~drain_end) | compute_end;
        phase_done <= phase_done | drain_end;
        start_pulse <= load_end;
    end
end

assign group_done = phase_done;
assign sweep_started = started;
assign sweep_kind = kind;
assign sweep_parity = parity;
assign sweep_group = group;
assign engine_start = start_pulse;
assign computing = phase_compute;
assign draining = phase_drain;

endmodule
