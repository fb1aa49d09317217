// Control registers and AXI4-Lite slave

module tcd_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // the two byte-offset bits of each address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // levels to and from the core domain
  output logic        enable,
  output logic        clear_request,
  input  logic        clear_ack,
  input  logic        frame_done,
  input  logic        loading,
  input  logic        decoding,
  input  logic        sending,
  input  logic [15:0] frame_count,
  input  logic [15:0] error_count
);

  localparam logic [31:0] IDENTIFIER = 32'h4D54_4344;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [5:0] INDEX_ID = 6'd0;
  localparam logic [5:0] INDEX_CTRL = 6'd1;
  localparam logic [5:0] INDEX_STATUS = 6'd2;
  localparam logic [5:0] INDEX_FRAME_COUNT = 6'd3;
  localparam logic [5:0] INDEX_ERROR_COUNT = 6'd4;
  localparam logic [5:0] INDEX_SCRATCH = 6'd5;

  logic        irq_enable;
  logic [31:0] scratch;

  logic        write_address_held;
  logic        write_data_held;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_perform;
  logic        write_clears;
  logic        clear_pending;
  logic        response_done;

  logic        read_pending;
  logic        read_done;
  logic [5:0]  read_index;
  logic [31:0] read_value;
  logic        busy;

  // hold write address and data until the response is accepted
  assign response_done = s_axi_bvalid & s_axi_bready;
  assign write_address_held_next = (write_address_held | (s_axi_awvalid & s_axi_awready)) & ~response_done;
  assign write_data_held_next = (write_data_held | (s_axi_wvalid & s_axi_wready)) & ~response_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
    end
  end

  // Reset every register at the AXI port and at the core domain through D,
  // so that timing covers the reset's edges there.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      s_axi_awready <= ~write_address_held_next;
      s_axi_wready <= ~write_data_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      write_index <= s_axi_awaddr[7:2];
    end
    if (s_axi_wvalid & s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // perform the write once both halves are held
  assign write_perform = write_address_held & write_data_held & ~s_axi_bvalid & ~clear_pending;
  assign write_clears = (write_index == INDEX_STATUS) & write_strobe[0] & write_data[0];

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      enable <= 1'b0;
    end else if (write_perform & (write_index == INDEX_CTRL) & write_strobe[0]) begin
      enable <= write_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      scratch <= '0;
    end else if (write_perform) begin
      if ((write_index == INDEX_CTRL) & write_strobe[0]) begin
        irq_enable <= write_data[1];
      end
      if (write_index == INDEX_SCRATCH) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_strobe[lane]) begin
            scratch[8 * lane +: 8] <= write_data[8 * lane +: 8];
          end
        end
      end
    end
  end

  // Clear frame_done through a four-phase handshake with the core. A new
  // request waits until the acknowledge of the previous one has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (write_perform & write_clears) begin
      clear_pending <= 1'b1;
    end else if (clear_request & clear_ack) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      clear_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      if (clear_pending & ~clear_request & ~clear_ack) begin
        clear_request <= 1'b1;
      end else if (clear_request & clear_ack) begin
        clear_request <= 1'b0;
      end
      if (write_perform & ~write_clears) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_index > INDEX_SCRATCH) ? SLVERR : OKAY;
      end else if (clear_request & clear_ack) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= OKAY;
      end else if (response_done) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // accept one read at a time and answer it in the next cycle
  assign read_done = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= s_axi_arvalid & s_axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= ~((s_axi_arvalid & s_axi_arready) | read_pending | (s_axi_rvalid & ~read_done));
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid & s_axi_arready) begin
      read_index <= s_axi_araddr[7:2];
    end
  end

  // select the register read
  assign busy = loading | decoding | sending;

  always_comb begin
    case (read_index)
      INDEX_ID:          read_value = IDENTIFIER;
      INDEX_CTRL:        read_value = {30'd0, irq_enable, enable};
      INDEX_STATUS:      read_value = {27'd0, sending, decoding, loading, busy, frame_done};
      INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
      INDEX_ERROR_COUNT: read_value = {16'd0, error_count};
      INDEX_SCRATCH:     read_value = scratch;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (read_pending) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= (read_index > INDEX_SCRATCH) ? SLVERR : OKAY;
    end else if (read_done) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // raise the interrupt while frame_done and irq_enable are both set
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= frame_done & irq_enable;
    end
  end

endmodule
