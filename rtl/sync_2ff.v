module sync_2ff #(
    parameter WIDTH = 1,
    parameter RESET = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

reg [WIDTH-1:0] sync_meta;
reg [WIDTH-1:0] sync_out;

generate
    if (RESET) begin : g_reset
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sync_meta <= {WIDTH{1'b0}};
                sync_out <= {WIDTH{1'b0}};
            end else begin
                sync_meta <= d;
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
