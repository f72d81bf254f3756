// ---------------------------------------------------------------------------
// csr_slave.sv    AXI4-Lite register slave on csr_clk
// ---------------------------------------------------------------------------

module csr_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // Register port
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Control register
  output logic        control_enable,
  output logic        control_staging,
  output logic [7:0]  control_engine_enable,
  output logic [1:0]  error_clear,

  // Core-domain registers
  input  logic [8:0]  status,
  input  logic [1:0]  error,
  input  logic [31:0] chunks,
  input  logic [31:0] bytes_in,
  input  logic [31:0] bytes_out,
  input  logic [31:0] errors,
  input  logic [19:0] engine_status [8]
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE,
    STATE_WRITE_RESPONSE,
    STATE_READ,
    STATE_READ_DATA
  } slave_state_t;

  slave_state_t state;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [5:0]  write_word;
  logic [5:0]  read_word;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;

  assign write_word   = s_axil_awaddr[7:2];
  assign read_word    = s_axil_araddr[7:2];
  assign write_mapped = (write_word <= 6'd6) || (write_word[5:3] == 3'd1);
  assign read_mapped  = (read_word <= 6'd6) || (read_word[5:3] == 3'd1);

  // Core-domain values are read directly. Both clocks share rising edges,
  // so this is a synchronous path timed over one core_clk period.
  always_comb begin
    read_value = '0;
    case (read_word)
      6'd0: begin
        read_value[0]    = control_enable;
        read_value[1]    = control_staging;
        read_value[15:8] = control_engine_enable;
      end
      6'd1: begin
        read_value[8:0] = status;
      end
      6'd2: begin
        read_value[1:0] = error;
      end
      6'd3: begin
        read_value = chunks;
      end
      6'd4: begin
        read_value = bytes_in;
      end
      6'd5: begin
        read_value = bytes_out;
      end
      6'd6: begin
        read_value = errors;
      end
      default: begin
        if (read_word[5:3] == 3'd1) begin
          read_value[3:0]   = engine_status[read_word[2:0]][3:0];
          read_value[31:16] = engine_status[read_word[2:0]][19:4];
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Transaction sequence, one at a time, write first
  // ---------------------------------------------------------------------------

  // The pin closes every ready and drops a pending response at the edge
  // that first samples it low, so that no response reaches a master that
  // the same reset has cleared. A registered copy keeps the port closed for
  // one more edge, until the pipelined reset holds the slave.
  logic port_open;

  always_ff @(posedge clk) begin
    port_open <= port_rst_n;
  end

  // Handshakes. A ready that meets no valid takes nothing: only a master
  // in reset drops its valids early.
  logic write_taken;
  logic read_taken;

  assign write_taken = (state == STATE_WRITE) && s_axil_awvalid && s_axil_wvalid;
  assign read_taken  = (state == STATE_READ) && s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else if (!port_rst_n) begin
      state          <= STATE_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid && port_open) begin
            state          <= STATE_WRITE;
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
          end else if (s_axil_arvalid && port_open) begin
            state          <= STATE_READ;
            s_axil_arready <= 1'b1;
          end
        end
        STATE_WRITE: begin
          state          <= write_taken ? STATE_WRITE_RESPONSE : STATE_IDLE;
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          s_axil_bvalid  <= write_taken;
        end
        STATE_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state         <= STATE_IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end
        STATE_READ: begin
          state          <= read_taken ? STATE_READ_DATA : STATE_IDLE;
          s_axil_arready <= 1'b0;
          s_axil_rvalid  <= read_taken;
        end
        STATE_READ_DATA: begin
          if (s_axil_rready) begin
            state         <= STATE_IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Response codes and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_bresp <= OKAY;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
    end else begin
      if (write_taken) begin
        s_axil_bresp <= write_mapped ? OKAY : SLVERR;
      end
      if (read_taken) begin
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
        s_axil_rdata <= read_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control register and error clear
  // ---------------------------------------------------------------------------

  logic write_control;
  logic write_error;

  // A write counts only at a handshake that the pin, sampled high, allows
  assign write_control = write_taken && port_rst_n && (write_word == 6'd0);
  assign write_error   = write_taken && port_rst_n && (write_word == 6'd2) && s_axil_wstrb[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable        <= 1'b1;
      control_staging       <= 1'b1;
      control_engine_enable <= 8'hFF;
      error_clear           <= 2'b00;
    end else begin
      if (write_control && s_axil_wstrb[0]) begin
        control_enable  <= s_axil_wdata[0];
        control_staging <= s_axil_wdata[1];
      end
      if (write_control && s_axil_wstrb[1]) begin
        control_engine_enable <= s_axil_wdata[15:8];
      end
      error_clear <= write_error ? s_axil_wdata[1:0] : 2'b00;
    end
  end

endmodule
