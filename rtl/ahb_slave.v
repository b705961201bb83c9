module ahb_slave (
  input  wire        fabric_clk,
  input  wire        fabric_rst_n,
  input  wire        ahb_hsel,
  input  wire [7:0]  ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg  [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output reg         ahb_irq,
  output reg  [23:0] cfg_eps,
  output reg  [23:0] cfg_c0,
  output reg  [23:0] cfg_c1,
  output reg  [7:0]  cfg_grid,
  output reg         start_kind,
  output reg         start_parity,
  output wire        start_issue,
  input  wire        start_free,
  input  wire        start_done,
  input  wire        start_accepted,
  input  wire        core_in_reset,
  input  wire        sweep_busy,
  input  wire        done_event,
  input  wire        drop_event,
  input  wire [7:0]  drop_count
);

  // state bit 0 drives hreadyout and bit 1 drives hresp
  // the slave holds hreadyout low in reset and for one cycle after the synchronized release, so an access that
  // starts as fabric_rst_n rises is stalled until the slave can take it
  localparam [4:0] RESET   = 5'b10000;
  localparam [4:0] READY   = 5'b00001;
  localparam [4:0] CONTROL = 5'b00000;
  localparam [4:0] WAIT    = 5'b00100;
  localparam [4:0] ISSUE   = 5'b01000;
  localparam [4:0] PENDING = 5'b01100;
  localparam [4:0] ERROR1  = 5'b00010;
  localparam [4:0] ERROR2  = 5'b00011;

  localparam [2:0] ADDR_CONTROL    = 3'd0;
  localparam [2:0] ADDR_STATUS     = 3'd1;
  localparam [2:0] ADDR_EPS        = 3'd2;
  localparam [2:0] ADDR_COEF_PLAQ  = 3'd3;
  localparam [2:0] ADDR_COEF_RECT  = 3'd4;
  localparam [2:0] ADDR_GRID       = 3'd5;
  localparam [2:0] ADDR_DROP_COUNT = 3'd6;
  localparam [2:0] ADDR_IRQ_ENABLE = 3'd7;

  reg  [4:0] state;
  reg  [2:0] data_index;
  reg        data_mapped;
  reg        data_write;
  reg  [1:0] irq_enable;
  reg        drop_flag;
  reg        done_flag;
  wire       address_phase;
  wire       size_ok;
  wire       mapped;
  wire       control_write;
  wire [3:0] grid_sum;
  wire       grid_bad;
  wire       write_status;

  assign ahb_hreadyout = state[0];
  assign ahb_hresp = state[1];
  assign start_issue = (state == ISSUE);

  // address phase
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign mapped = (ahb_haddr[7:5] == 3'b000);
  assign control_write = ahb_hwrite & mapped & (ahb_haddr[4:2] == ADDR_CONTROL);

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_index <= 3'd0;
      data_mapped <= 1'b0;
      data_write <= 1'b0;
    end else begin
      data_write <= address_phase & size_ok & ahb_hwrite & ~control_write;
      if (address_phase) begin
        data_index <= ahb_haddr[4:2];
        data_mapped <= mapped;
      end
    end
  end

  // sweep control
  assign grid_sum = {2'b00, cfg_grid[1:0]} + {2'b00, cfg_grid[3:2]} + {2'b00, cfg_grid[5:4]} + {2'b00, cfg_grid[7:6]};
  assign grid_bad = (grid_sum != 4'd3);

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= RESET;
    end else begin
      case (state)
        READY, ERROR2: begin
          if (address_phase & ~size_ok) begin
            state <= ERROR1;
          end else if (address_phase & control_write) begin
            state <= CONTROL;
          end else begin
            state <= READY;
          end
        end
        CONTROL: begin
          if (~ahb_hwdata[0]) begin
            state <= READY;
          end else if (grid_bad | core_in_reset) begin
            state <= ERROR1;
          end else if (start_free) begin
            state <= ISSUE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= ERROR1;
          end else if (start_free) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          state <= PENDING;
        end
        PENDING: begin
          if (start_done) begin
            state <= start_accepted ? READY : ERROR1;
          end
        end
        ERROR1: begin
          state <= ERROR2;
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      start_kind <= 1'b0;
      start_parity <= 1'b0;
    end else if (state == CONTROL) begin
      start_kind <= ahb_hwdata[1];
      start_parity <= ahb_hwdata[2];
    end
  end

  // configuration registers
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      cfg_eps <= 24'd0;
      cfg_c0 <= 24'd0;
      cfg_c1 <= 24'd0;
      cfg_grid <= 8'h45;
      irq_enable <= 2'b00;
    end else if (data_write & data_mapped) begin
      case (data_index)
        ADDR_EPS: cfg_eps <= ahb_hwdata[23:0];
        ADDR_COEF_PLAQ: cfg_c0 <= ahb_hwdata[23:0];
        ADDR_COEF_RECT: cfg_c1 <= ahb_hwdata[23:0];
        ADDR_GRID: cfg_grid <= ahb_hwdata[7:0];
        ADDR_IRQ_ENABLE: irq_enable <= ahb_hwdata[1:0];
        default: ;
      endcase
    end
  end

  // sticky status, an event wins over a clear in the same cycle
  assign write_status = data_write & data_mapped & (data_index == ADDR_STATUS);

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      drop_flag <= 1'b0;
      done_flag <= 1'b0;
      ahb_irq <= 1'b0;
    end else begin
      drop_flag <= drop_event | (drop_flag & ~(write_status & ahb_hwdata[2]));
      done_flag <= done_event | (done_flag & ~(write_status & ahb_hwdata[3]));
      ahb_irq <= (drop_flag & irq_enable[0]) | (done_flag & irq_enable[1]);
    end
  end

  // read data
  always @(*) begin
    ahb_hrdata = 32'd0;
    if (data_mapped) begin
      case (data_index)
        ADDR_CONTROL: ahb_hrdata = {29'd0, start_parity, start_kind, 1'b0};
        ADDR_STATUS: ahb_hrdata = {28'd0, done_flag, drop_flag, core_in_reset, sweep_busy};
        ADDR_EPS: ahb_hrdata = {8'd0, cfg_eps};
        ADDR_COEF_PLAQ: ahb_hrdata = {8'd0, cfg_c0};
        ADDR_COEF_RECT: ahb_hrdata = {8'd0, cfg_c1};
        ADDR_GRID: ahb_hrdata = {24'd0, cfg_grid};
        ADDR_DROP_COUNT: ahb_hrdata = {24'd0, drop_count};
        default: ahb_hrdata = {30'd0, irq_enable};
      endcase
    end
  end

endmodule
