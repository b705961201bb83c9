module sweep_sequencer (
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       sweep_start,
  input  wire       sweep_kind,
  input  wire       sweep_parity,
  output reg        sweep_end,
  output reg        seq_sweep_active,
  output reg        seq_cmd_valid,
  output reg        seq_cmd_kind,
  output reg        seq_cmd_parity,
  output reg  [1:0] seq_cmd_group,
  input  wire [7:0] group_done
);

  reg  [7:0] done_cleared;
  wire       barrier;

  // The done flags come back through the column stages, up to four cycles late, and each partition gets its
  // command up to four cycles after it leaves here. A partition's flag therefore counts only after it was
  // seen low following the command, because the flag of the previous group is still high for up to nine
  // cycles after the command leaves.
  assign barrier = &(done_cleared & group_done);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      seq_sweep_active <= 1'b0;
      seq_cmd_valid <= 1'b0;
      seq_cmd_kind <= 1'b0;
      seq_cmd_parity <= 1'b0;
      seq_cmd_group <= 2'd0;
      sweep_end <= 1'b0;
      done_cleared <= 8'd0;
    end else begin
      seq_cmd_valid <= 1'b0;
      sweep_end <= 1'b0;
      done_cleared <= done_cleared | ~group_done;
      if (sweep_start) begin
        seq_sweep_active <= 1'b1;
        seq_cmd_valid <= 1'b1;
        seq_cmd_kind <= sweep_kind;
        seq_cmd_parity <= sweep_parity;
        seq_cmd_group <= 2'd0;
        done_cleared <= 8'd0;
      end else if (seq_sweep_active & barrier) begin
        done_cleared <= 8'd0;
        if (seq_cmd_group == 2'd3) begin
          seq_sweep_active <= 1'b0;
          sweep_end <= 1'b1;
        end else begin
          seq_cmd_valid <= 1'b1;
          seq_cmd_group <= seq_cmd_group + 2'd1;
        end
      end
    end
  end

endmodule
