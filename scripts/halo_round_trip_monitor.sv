// Observes the halo ports of the eight partitions inside gfi_top. Cycle 0 is the first cycle in which the
// client's port register holds a request, and the round trip ends in the cycle after word 1 is taken at
// the client's port, when the client's port register holds it. A request is without contention when no
// other request to the same server or from the same client was in flight at any time during its own.
// The ports are sampled on the falling edge, since registers behind clock gates update later in the
// rising edge's time step than the ungated ones.
module halo_round_trip_monitor (
    input        core_clk,
    input        core_rst_sync_n,
    input [7:0]  req_out_valid,
    input [7:0]  req_out_ready,
    input [23:0] req_out_dest,
    input [15:0] req_out_tag,
    input [7:0]  req_in_valid,
    input [23:0] req_in_src,
    input [15:0] req_in_tag,
    input [7:0]  rsp_out_valid,
    input [23:0] rsp_out_dest,
    input [15:0] rsp_out_tag,
    input [7:0]  rsp_out_last,
    input [7:0]  rsp_in_valid,
    input [7:0]  rsp_in_ready,
    input [15:0] rsp_in_tag,
    input [7:0]  rsp_in_last
);

longint cycle = 0;
longint issued [0:31];
bit [2:0] server [0:31];
bit open [0:31];
bit contended [0:31];
bit [7:0] held = '0;
longint at_server [0:31];
longint word0_out [0:31];
longint word0_in [0:31];
int stage_max [0:2] = '{0, 0, 0};
int requests = 0;
int quiet = 0;
int quiet_min = 1000000;
int quiet_max = 0;
int busy_max = 0;

function automatic int max_of(int a, int b);
    return a > b ? a : b;
endfunction

always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_sync_n) begin
        for (int k = 0; k < 32; k++)
            open[k] = 1'b0;
        held = '0;
    end else begin
        // stages: request at the server port, word 0 leaving the server, word 0 at the client port
        for (int p = 0; p < 8; p++) begin
            int k;
            k = req_in_src[3*p +: 3] * 4 + req_in_tag[2*p +: 2];
            if (req_in_valid[p] && open[k] && at_server[k] < issued[k])
                at_server[k] = cycle;
            k = rsp_out_dest[3*p +: 3] * 4 + rsp_out_tag[2*p +: 2];
            if (rsp_out_valid[p] && !rsp_out_last[p] && open[k] && word0_out[k] < issued[k])
                word0_out[k] = cycle;
            k = p * 4 + rsp_in_tag[2*p +: 2];
            if (rsp_in_valid[p] && !rsp_in_last[p] && open[k] && word0_in[k] < issued[k])
                word0_in[k] = cycle;
        end

        // responses: word 1 taken at the client port
        for (int c = 0; c < 8; c++) begin
            if (rsp_in_valid[c] && rsp_in_ready[c] && rsp_in_last[c]) begin
                int k;
                int trip;
                k = c * 4 + rsp_in_tag[2*c +: 2];
                if (open[k]) begin
                    trip = int'(cycle - issued[k]) + 1;
                    open[k] = 1'b0;
                    requests++;
                    if (contended[k]) begin
                        if (trip > busy_max)
                            busy_max = trip;
                    end else begin
                        quiet++;
                        stage_max[0] = max_of(stage_max[0], int'(at_server[k] - issued[k]));
                        stage_max[1] = max_of(stage_max[1], int'(word0_out[k] - issued[k]));
                        stage_max[2] = max_of(stage_max[2], int'(word0_in[k] - issued[k]));
                        if (trip < quiet_min)
                            quiet_min = trip;
                        if (trip > quiet_max)
                            quiet_max = trip;
                    end
                end
            end
        end

        // requests: the first cycle of each one at the client port
        for (int c = 0; c < 8; c++) begin
            if (req_out_valid[c] && !held[c]) begin
                int k;
                k = c * 4 + req_out_tag[2*c +: 2];
                issued[k] = cycle;
                at_server[k] = -1;
                word0_out[k] = -1;
                word0_in[k] = -1;
                server[k] = req_out_dest[3*c +: 3];
                contended[k] = 1'b0;
                for (int other = 0; other < 32; other++) begin
                    if (open[other] && (other / 4 == c || server[other] == server[k])) begin
                        contended[other] = 1'b1;
                        contended[k] = 1'b1;
                    end
                end
                open[k] = 1'b1;
            end
            held[c] = req_out_valid[c] && !req_out_ready[c];
        end
    end
end

final begin
    if (quiet > 0)
        $display("halo stages without contention: at the server port by cycle %0d, word 0 leaves the server by cycle %0d and reaches the client port by cycle %0d",
                 stage_max[0], stage_max[1], stage_max[2]);
    if (quiet > 0)
        $display("halo round trip: %0d requests, %0d without contention, word 1 at the client in cycle %0d to %0d without contention, up to cycle %0d with contention",
                 requests, quiet, quiet_min, quiet_max, busy_max);
    else
        $display("halo round trip: %0d requests, none without contention, up to cycle %0d with contention",
                 requests, busy_max);
end

endmodule

bind gfi_top halo_round_trip_monitor u_halo_round_trip (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .req_out_valid   (req_out_valid),
    .req_out_ready   (req_out_ready),
    .req_out_dest    (req_out_dest),
    .req_out_tag     (req_out_tag),
    .req_in_valid    (req_in_valid),
    .req_in_src      (req_in_src),
    .req_in_tag      (req_in_tag),
    .rsp_out_valid   (rsp_out_valid),
    .rsp_out_dest    (rsp_out_dest),
    .rsp_out_tag     (rsp_out_tag),
    .rsp_out_last    (rsp_out_last),
    .rsp_in_valid    (rsp_in_valid),
    .rsp_in_ready    (rsp_in_ready),
    .rsp_in_tag      (rsp_in_tag),
    .rsp_in_last     (rsp_in_last)
);
