module fabric_to_core (
  input  wire        fabric_clk,
  input  wire        fabric_rst_n,
  input  wire        start_issue,
  input  wire        start_kind,
  input  wire        start_parity,
  input  wire [23:0] cfg_eps,
  input  wire [23:0] cfg_c0,
  input  wire [23:0] cfg_c1,
  input  wire [7:0]  cfg_grid,
  output wire        start_free,
  output wire        start_done,
  output wire        start_accepted,
  output wire        core_reset_status,
  output wire        sweep_busy,
  output wire        done_event,
  output wire        drop_event,
  output reg  [7:0]  drop_count,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_in_reset,
  input  wire        sweep_active,
  input  wire        sweep_end,
  input  wire        drop_step,
  input  wire [7:0]  drop_gray,
  output reg         sweep_start,
  output reg         sweep_kind,
  output reg         sweep_parity,
  output reg  [7:0]  seq_grid,
  output reg  [23:0] seq_eps,
  output reg  [23:0] seq_c0,
  output reg  [23:0] seq_c1
);

  reg         command_request;
  reg  [23:0] transfer_eps;
  reg  [23:0] transfer_c0;
  reg  [23:0] transfer_c1;
  reg  [7:0]  transfer_grid;
  reg         transfer_kind;
  reg         transfer_parity;
  reg         busy_hold;
  reg         done_ack;
  reg         drop_ack;
  wire [1:0]  answer_sync;
  wire [1:0]  status_sync;
  wire [1:0]  event_request_sync;
  wire [7:0]  drop_gray_sync;
  wire [7:0]  drop_binary;
  wire        busy_sync;

  reg         armed;
  reg         answer_accept;
  reg         answer_reject;
  reg         done_pending;
  reg         done_request;
  reg         drop_pending;
  reg         drop_request;
  wire        command_request_sync;
  wire [1:0]  event_ack_sync;
  wire        decide;
  wire        core_busy;
  wire        done_raise;
  wire        drop_raise;

  // fabric side: core answers and status
  sync_2ff #(.WIDTH(2)) u_answer_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     ({answer_reject, answer_accept}),
    .q     (answer_sync)
  );

  // level status runs through a fabric reset, so the first access after it reads the present state
  sync_2ff #(.WIDTH(2), .RESET(0)) u_status_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     ({sweep_active, core_in_reset}),
    .q     (status_sync)
  );

  sync_2ff #(.WIDTH(8), .RESET(0)) u_drop_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (drop_gray),
    .q     (drop_gray_sync)
  );

  sync_2ff #(.WIDTH(2)) u_event_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     ({drop_request, done_request}),
    .q     (event_request_sync)
  );

  assign core_reset_status = status_sync[0];
  assign busy_sync = status_sync[1];

  // start handshake, fabric side
  // a core reset seen while the request is out ends it with a reject, even if an accept arrives together
  // with it, because the reset has cancelled the sweep
  assign start_free = ~command_request & ~answer_sync[0] & ~answer_sync[1];
  assign start_done = command_request & (answer_sync[0] | answer_sync[1] | core_reset_status);
  assign start_accepted = answer_sync[0] & ~core_reset_status;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      command_request <= 1'b0;
    end else begin
      command_request <= start_issue | (command_request & ~start_done);
    end
  end

  // transfer registers have no reset, so a fabric reset cannot change what the core is copying
  always @(posedge fabric_clk) begin
    if (start_issue) begin
      transfer_eps <= cfg_eps;
      transfer_c0 <= cfg_c0;
      transfer_c1 <= cfg_c1;
      transfer_grid <= cfg_grid;
      transfer_kind <= start_kind;
      transfer_parity <= start_parity;
    end
  end

  // busy from the accept until the synchronized sweep flag takes over
  assign sweep_busy = busy_sync | busy_hold;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      busy_hold <= 1'b0;
    end else begin
      busy_hold <= (start_done & start_accepted) | (busy_hold & ~busy_sync & ~core_reset_status);
    end
  end

  // sweep end and drop events
  assign done_event = event_request_sync[0] & ~done_ack;
  assign drop_event = event_request_sync[1] & ~drop_ack;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      done_ack <= 1'b0;
      drop_ack <= 1'b0;
    end else begin
      done_ack <= event_request_sync[0];
      drop_ack <= event_request_sync[1];
    end
  end

  // drop count
  assign drop_binary[7] = drop_gray_sync[7];
  assign drop_binary[6] = drop_binary[7] ^ drop_gray_sync[6];
  assign drop_binary[5] = drop_binary[6] ^ drop_gray_sync[5];
  assign drop_binary[4] = drop_binary[5] ^ drop_gray_sync[4];
  assign drop_binary[3] = drop_binary[4] ^ drop_gray_sync[3];
  assign drop_binary[2] = drop_binary[3] ^ drop_gray_sync[2];
  assign drop_binary[1] = drop_binary[2] ^ drop_gray_sync[1];
  assign drop_binary[0] = drop_binary[1] ^ drop_gray_sync[0];

  always @(posedge fabric_clk) begin
    drop_count <= drop_binary;
  end

  // core side: command request and answers
  sync_2ff #(.WIDTH(1), .RESET(0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (command_request),
    .q     (command_request_sync)
  );

  sync_2ff #(.WIDTH(2), .RESET(0)) u_event_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({drop_ack, done_ack}),
    .q     (event_ack_sync)
  );

  // a request must be seen low once after reset before it is taken, so one raised before a core reset is
  // never answered after it
  assign decide = armed & command_request_sync;
  assign core_busy = sweep_active | sweep_start;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      answer_accept <= 1'b0;
      answer_reject <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= decide & ~core_busy;
      if (~command_request_sync) begin
        armed <= 1'b1;
        answer_accept <= 1'b0;
        answer_reject <= 1'b0;
      end else if (armed) begin
        armed <= 1'b0;
        answer_accept <= ~core_busy;
        answer_reject <= core_busy;
      end
    end
  end

  // shadow configuration, copied from the transfer registers on accept
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_kind <= 1'b0;
      sweep_parity <= 1'b0;
      seq_grid <= 8'h45;
      seq_eps <= 24'd0;
      seq_c0 <= 24'd0;
      seq_c1 <= 24'd0;
    end else if (decide & ~core_busy) begin
      sweep_kind <= transfer_kind;
      sweep_parity <= transfer_parity;
      seq_grid <= transfer_grid;
      seq_eps <= transfer_eps;
      seq_c0 <= transfer_c0;
      seq_c1 <= transfer_c1;
    end
  end

  // event requests, four-phase
  assign done_raise = done_pending & ~done_request & ~event_ack_sync[0];
  assign drop_raise = drop_pending & ~drop_request & ~event_ack_sync[1];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_pending <= 1'b0;
      done_request <= 1'b0;
      drop_pending <= 1'b0;
      drop_request <= 1'b0;
    end else begin
      done_pending <= sweep_end | (done_pending & ~done_raise);
      done_request <= done_raise | (done_request & ~event_ack_sync[0]);
      drop_pending <= drop_step | (drop_pending & ~drop_raise);
      drop_request <= drop_raise | (drop_request & ~event_ack_sync[1]);
    end
  end

endmodule
