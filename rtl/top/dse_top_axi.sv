module dse_top_axi (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        core_rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        irq_pending,
  output logic        req_toggle,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  output logic        req_strobes,
  input  logic [1:0]  rsp_resp,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // core reset as seen from this domain
  logic core_ok;

  always_ff @(posedge ctrl_clk) begin
    core_ok <= core_rst_n;
  end

  logic write_ready;
  logic read_ready;
  logic pending;
  logic waited;
  logic cut;
  logic bvalid;
  logic rvalid;
  logic [1:0]  resp;
  logic [31:0] rdata;
  logic irq_q;

  assign s_axi_awready = write_ready & core_ok & ctrl_rst_n;
  assign s_axi_wready = write_ready & core_ok & ctrl_rst_n;
  assign s_axi_arready = read_ready & core_ok & ctrl_rst_n;
  assign s_axi_bvalid = bvalid & ctrl_rst_n;
  assign s_axi_rvalid = rvalid & ctrl_rst_n;
  assign irq = irq_q & ctrl_rst_n;
  assign s_axi_bresp = resp;
  assign s_axi_rresp = resp;
  assign s_axi_rdata = rdata;

  logic write_take;
  logic read_take;
  logic idle;

  assign write_take = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_take = s_axi_arready & s_axi_arvalid;
  assign idle = ~write_ready & ~read_ready & ~pending & ~bvalid & ~rvalid;

  // readies are registered, so they are raised one cycle after the valids and
  // only one of them at a time, the write first
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n | !core_ok) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else if (idle) begin
      write_ready <= s_axi_awvalid & s_axi_wvalid;
      read_ready <= s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
    end else if (write_take | read_take) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (write_take | read_take) begin
      req_addr <= write_take ? s_axi_awaddr : s_axi_araddr;
      req_wdata <= s_axi_wdata;
      req_write <= write_take;
      req_strobes <= &s_axi_wstrb;
    end
  end

  // the request toggle is cleared only by a core reset, so that a control reset
  // alone can never make a request
  always_ff @(posedge ctrl_clk) begin
    if (!core_ok) begin
      req_toggle <= 1'b0;
    end else if (write_take | read_take) begin
      req_toggle <= ~req_toggle;
    end
  end

  // response two control cycles after the handshake, SLVERR if the core was reset meanwhile
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      pending <= 1'b0;
      waited <= 1'b0;
      cut <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (write_take | read_take) begin
        pending <= 1'b1;
        waited <= 1'b0;
        cut <= 1'b0;
      end else if (pending) begin
        waited <= 1'b1;
        cut <= cut | ~core_ok;
        if (waited) begin
          pending <= 1'b0;
          bvalid <= req_write;
          rvalid <= ~req_write;
        end
      end
      if (bvalid & s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (rvalid & s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      resp <= 2'b00;
      rdata <= 32'd0;
    end else if (pending & waited) begin
      resp <= (cut | ~core_ok) ? RESP_SLVERR : rsp_resp;
      rdata <= (cut | ~core_ok | req_write) ? 32'd0 : rsp_rdata;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_pending;
    end
  end

endmodule
