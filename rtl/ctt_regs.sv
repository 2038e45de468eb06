// AXI4-Lite slave and the block's registers.
// We take one access at a time. In an idle cycle we look at the valid signals,
// capture the offered address and data, and raise the matching ready signals
// for the next cycle, a write when both its address and data are offered, else
// a read. The write lands, or the read data is registered, on the handshake
// edge. A read of the function table waits one more cycle for replica 0.
module ctt_regs (
  input  logic              clk_half,
  input  logic              half_reset,

  // AXI4-Lite
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // function table
  input  logic              table_ready,
  output logic              table_write,
  output logic              table_read,
  output logic [7:0]        table_address,
  output logic [31:0]       table_write_data,
  input  logic [31:0]       table_read_data,
  output logic [14:0][19:0] timeout,

  // event log
  input  logic [8:0]        log_count,
  input  logic [3:0]        event_written,

  // partitions
  input  logic [3:0]        sts_idle,
  input  logic [3:0]        sts_lost,
  output logic [15:0]       cfg_tick_divider,
  output logic [7:0]        cfg_quarantine
);

  localparam logic [31:0] BLOCK_ID = 32'h4354_0100;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  logic              write_accept;
  logic              read_accept;
  logic              table_wait;
  logic              idle;
  logic              write_offered;

  logic [15:0]       access_address;
  logic [31:0]       access_data;
  logic              access_strobe_full;

  logic [4:0]        index;
  logic [1:0]        host_index;
  logic [3:0]        code_index;
  logic              low_page;
  logic              aligned;
  logic              is_id;
  logic              is_status;
  logic              is_tick_divider;
  logic              is_quarantine;
  logic              is_log_count;
  logic              is_event_count;
  logic              is_lost_count;
  logic              is_timeout;
  logic              is_function;
  logic              mapped;
  logic              write_commit;
  logic [31:0]       read_value;

  logic [3:0]        idle_hosts;
  logic [3:0]        lost_pulse;
  logic [3:0][31:0]  event_count;
  logic [3:0][15:0]  lost_count;

  // handshake
  assign idle = !write_accept && !read_accept && !table_wait && !s_axi_bvalid && !s_axi_rvalid;
  assign write_offered = s_axi_awvalid && s_axi_wvalid;

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_arready = read_accept;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      table_wait <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      write_accept <= idle && table_ready && write_offered;
      read_accept <= idle && table_ready && !write_offered && s_axi_arvalid;
      table_wait <= read_accept && mapped && is_function;

      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (mapped && access_strobe_full) ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (table_wait) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= OKAY;
      end else if (read_accept && !(mapped && is_function)) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= mapped ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Address and data are stable while their valid is high, so we capture them
  // in the idle cycle that decides the access, one edge before the handshake.
  always_ff @(posedge clk_half) begin
    if (idle) begin
      access_address <= write_offered ? s_axi_awaddr : s_axi_araddr;
      access_data <= s_axi_wdata;
      access_strobe_full <= &s_axi_wstrb;
    end
  end

  // address decode
  assign index = access_address[6:2];
  assign host_index = access_address[3:2];
  assign code_index = access_address[5:2];
  assign low_page = access_address[15:7] == 9'd0;
  assign aligned = access_address[1:0] == 2'b00;
  assign is_id = low_page && index == 5'd0;
  assign is_status = low_page && index == 5'd1;
  assign is_tick_divider = low_page && index == 5'd2;
  assign is_quarantine = low_page && index == 5'd3;
  assign is_log_count = low_page && index == 5'd4;
  assign is_event_count = low_page && index[4:2] == 3'b010;
  assign is_lost_count = low_page && index[4:2] == 3'b011;
  assign is_timeout = low_page && index[4] && index != 5'd31;
  assign is_function = access_address[15:10] == 6'b000100;

  assign mapped = aligned && (is_id || is_status || is_tick_divider || is_quarantine || is_log_count
                              || is_event_count || is_lost_count || is_timeout || is_function);

  assign write_commit = write_accept && mapped && access_strobe_full;

  // function table access
  assign table_write = write_commit && is_function;
  assign table_read = read_accept && mapped && is_function;
  assign table_address = access_address[9:2];
  assign table_write_data = access_data;

  // configuration
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      cfg_tick_divider <= 16'd5311;
      cfg_quarantine <= 8'd16;
    end else if (write_commit) begin
      if (is_tick_divider) begin
        cfg_tick_divider <= access_data[15:0];
      end
      if (is_quarantine) begin
        cfg_quarantine <= access_data[7:0];
      end
    end
  end

  // timeouts in ticks, by completion timeout code
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      timeout[0] <= 20'd400;
      timeout[1] <= 20'd3;
      timeout[2] <= 20'd200;
      timeout[3] <= 20'd400;
      timeout[4] <= 20'd400;
      timeout[5] <= 20'd1200;
      timeout[6] <= 20'd4000;
      timeout[7] <= 20'd400;
      timeout[8] <= 20'd400;
      timeout[9] <= 20'd20000;
      timeout[10] <= 20'd80000;
      timeout[11] <= 20'd400;
      timeout[12] <= 20'd400;
      timeout[13] <= 20'd320000;
      timeout[14] <= 20'd800000;
    end else if (write_commit && is_timeout) begin
      timeout[code_index] <= access_data[19:0];
    end
  end

  // partition status
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      idle_hosts <= 4'd0;
      lost_pulse <= 4'd0;
    end else begin
      idle_hosts <= sts_idle;
      lost_pulse <= sts_lost;
    end
  end

  // event and loss counters
  always_ff @(posedge clk_half) begin
    for (int host = 0; host < 4; host++) begin
      if (half_reset) begin
        event_count[host] <= 32'd0;
        lost_count[host] <= 16'd0;
      end else begin
        if (event_written[host]) begin
          event_count[host] <= event_count[host] + 32'd1;
        end
        if (lost_pulse[host] && lost_count[host] != 16'hFFFF) begin
          lost_count[host] <= lost_count[host] + 16'd1;
        end
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (aligned) begin
      if (is_id) begin
        read_value = BLOCK_ID;
      end
      if (is_status) begin
        read_value = {23'd0, table_ready, 4'd0, idle_hosts};
      end
      if (is_tick_divider) begin
        read_value = {16'd0, cfg_tick_divider};
      end
      if (is_quarantine) begin
        read_value = {24'd0, cfg_quarantine};
      end
      if (is_log_count) begin
        read_value = {23'd0, log_count};
      end
      if (is_event_count) begin
        read_value = event_count[host_index];
      end
      if (is_lost_count) begin
        read_value = {16'd0, lost_count[host_index]};
      end
      if (is_timeout) begin
        read_value = {12'd0, timeout[code_index]};
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (table_wait) begin
      s_axi_rdata <= table_read_data;
    end else if (read_accept) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
