module stream_port (
    input          clk,
    input          rst_n,
    input          scan_enable,

    input          stream_in_valid,
    output         stream_in_ready,
    input  [255:0] stream_in_data,
    output         stream_out_valid,
    input          stream_out_ready,
    output [255:0] stream_out_data,

    input  [2:0]   partition_id,
    input          sweep_active,
    output         beat_drop,

    input          group_start,
    input          sweep_started,
    input          sweep_kind,
    input          sweep_parity,
    input  [1:0]   sweep_group,
    input          draining,
    output         slots_full,
    output         drain_done,

    output         mom_ce,
    output         mom_we,
    output [5:0]   mom_addr,
    output [255:0] mom_wdata,
    input  [255:0] mom_rdata,

    output         ld_valid,
    input          ld_ready,
    output [1:0]   ld_mu,
    output [6:0]   ld_site,
    output [107:0] ld_row0,
    output [107:0] ld_row1,

    output         dr_valid,
    input          dr_ready,
    output [1:0]   dr_mu,
    output [6:0]   dr_site,
    input  [107:0] dr_row0,
    input  [107:0] dr_row1,
    input          dr_done
);

reg         in_ready;
reg         in_wait;
reg         main_valid;
reg [227:0] main_beat;
reg         skid_valid;
reg [227:0] skid_beat;
reg [63:0]  slot_filled;
reg         drop_pulse;
reg [6:0]   drain_count;
reg         drain_wait;
reg         out_valid;
reg         out_kind;
reg [2:0]   out_partition;
reg [1:0]   out_mu;
reg [6:0]   out_site;
reg [215:0] out_payload;

wire main_clk;
wire skid_clk;
wire out_clk;

// hold at the port
// A momentum beat that fits the next group, or arrives before the first command of a sweep, is refused at the
// port so that it never blocks a register that later beats of the current group need. The sweep state comes
// from the edge register, a cycle late, so a momentum beat before the first command is refused in its first
// cycle whatever the state: one presented with the sweep start stays held, and one with no sweep active is
// taken and dropped a cycle later.
wire [6:0] in_site = stream_in_data[248:242];
wire in_parity = in_site[6] ^ in_site[4] ^ in_site[2] ^ in_site[0];
wire [1:0] in_group = {in_site[3], in_site[1]};
wire in_next = (in_parity == sweep_parity) & (sweep_group != 2'd3) & (in_group == sweep_group + 2'd1);
wire in_hold = (stream_in_data[255:254] == 2'd0) & (sweep_active | ~in_wait) & (~sweep_started | in_next);

// beat fields kept: the sweep state that decides the beat (the edge register's value in the cycle of the take,
// that is seq_sweep_active of the cycle before), kind, mu, site, payload
wire [227:0] in_beat = {sweep_active, stream_in_data[255:254], stream_in_data[250:242], stream_in_data[215:0]};
wire beat_sweep = main_beat[227];
wire [1:0] beat_kind = main_beat[226:225];
wire [1:0] beat_mu = main_beat[224:223];
wire [6:0] beat_site = main_beat[222:216];
wire [5:0] beat_slot = {beat_site[6:4], beat_site[2], beat_mu};
wire [1:0] beat_group = {beat_site[3], beat_site[1]};
wire beat_parity = beat_site[6] ^ beat_site[4] ^ beat_site[2] ^ beat_site[0];

// write or drop, by the sweep state kept with the beat
wire momentum_write = main_valid & (beat_kind == 2'd0) & beat_sweep & sweep_started & (beat_parity == sweep_parity)
                    & (beat_group == sweep_group) & ~slot_filled[beat_slot];
wire link_write = main_valid & (beat_kind == 2'd1) & ~beat_sweep;
wire drop = main_valid & ~momentum_write & ~link_write;
wire consume = drop | momentum_write | (link_write & ld_ready);

// input register and skid
wire accept = stream_in_valid & stream_in_ready;
wire main_free = ~main_valid | consume;
wire main_load = main_free & (skid_valid | accept);
wire skid_load = accept & ~main_free;
wire skid_next = skid_load | (skid_valid & ~main_free);

always @(posedge clk) begin
    if (!rst_n) begin
        in_ready <= 1'b0;
        in_wait <= 1'b0;
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
        drop_pulse <= 1'b0;
    end else begin
        in_ready <= ~skid_next;
        in_wait <= stream_in_valid & ~stream_in_ready;
        main_valid <= ~main_free | skid_valid | accept;
        skid_valid <= skid_next;
        drop_pulse <= drop;
    end
end

clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_enable),
    .gated_clk   (main_clk)
);

clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
);

always @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : in_beat;
end

always @(posedge skid_clk) begin
    skid_beat <= in_beat;
end

assign stream_in_ready = in_ready & ~in_hold;
assign beat_drop = drop_pulse;

// slot occupancy
always @(posedge clk) begin
    if (group_start) begin
        slot_filled <= 64'd0;
    end else if (momentum_write) begin
        slot_filled[beat_slot] <= 1'b1;
    end
end

assign slots_full = &slot_filled;

// link load
assign ld_valid = link_write;
assign ld_mu = beat_mu;
assign ld_site = beat_site;
assign ld_row0 = main_beat[107:0];
assign ld_row1 = main_beat[215:108];

// drain reads in slot order
wire [5:0] drain_slot = drain_count[5:0];
wire drain_x0 = sweep_parity ^ drain_slot[2] ^ drain_slot[3] ^ drain_slot[5];
wire [6:0] drain_site = {drain_slot[5:3], sweep_group[1], drain_slot[2], sweep_group[0], drain_x0};
wire drain_issue = draining & ~drain_count[6] & ~drain_wait & ~out_valid;
wire drain_arrive = drain_wait & (~sweep_kind | dr_done);

always @(posedge clk) begin
    if (!rst_n) begin
        drain_count <= 7'd0;
        drain_wait <= 1'b0;
        out_valid <= 1'b0;
    end else begin
        if (group_start) begin
            drain_count <= 7'd0;
        end else if (drain_arrive) begin
            drain_count <= drain_count + 7'd1;
        end
        if (drain_issue & (~sweep_kind | dr_ready)) begin
            drain_wait <= 1'b1;
        end else if (drain_arrive) begin
            drain_wait <= 1'b0;
        end
        if (drain_arrive) begin
            out_valid <= 1'b1;
        end else if (stream_out_ready) begin
            out_valid <= 1'b0;
        end
    end
end

assign dr_valid = drain_issue & sweep_kind;
assign dr_mu = drain_slot[1:0];
assign dr_site = drain_site;
assign drain_done = draining & drain_count[6] & ~out_valid;

// momentum stage port
assign mom_ce = momentum_write | (drain_issue & ~sweep_kind);
assign mom_we = momentum_write;
assign mom_addr = draining ? drain_slot : beat_slot;
assign mom_wdata = {64'd0, main_beat[191:0]};

// out beat
clock_gate u_out_gate (
    .clk         (clk),
    .enable      (drain_arrive),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
);

always @(posedge out_clk) begin
    out_kind <= sweep_kind;
    out_partition <= partition_id;
    out_mu <= drain_slot[1:0];
    out_site <= drain_site;
    if (sweep_kind) begin
        out_payload <= {dr_row1, dr_row0};
    end else begin
        out_payload <= {24'd0, mom_rdata[191:0]};
    end
end

assign stream_out_valid = out_valid;
assign stream_out_data = {1'b0, out_kind, out_partition, out_mu, out_site, 26'd0, out_payload};

endmodule
