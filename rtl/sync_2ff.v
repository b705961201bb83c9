module sync_2ff #(
    parameter WIDTH = 1,
    parameter RESET = 1,
    parameter ASYNC_RESET = 0
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

reg [WIDTH-1:0] sync_meta;
reg [WIDTH-1:0] sync_out;

generate
    if (RESET && ASYNC_RESET) begin : g_async
        // reset synchronizer stages, which ASAP7 cannot scan
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sync_meta <= {WIDTH{1'b0}};
                sync_out <= {WIDTH{1'b0}};
            end else begin
                sync_meta <= d;
                sync_out <= sync_meta;
            end
        end
    end else if (RESET) begin : g_reset
        // Only the output stage is reset. The first stage takes the other domain's register with no gate in
        // between, so that the scan stitch still knows it as a first stage and never ends a chain on it.
        always @(posedge clk) begin
            sync_meta <= d;
            if (!rst_n) begin
                sync_out <= {WIDTH{1'b0}};
            end else begin
                sync_out <= sync_meta;
            end
        end
    end else begin : g_plain
        always @(posedge clk) begin
            sync_meta <= d;
            sync_out <= sync_meta;
        end
    end
endgenerate

assign q = sync_out;

endmodule
