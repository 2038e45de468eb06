// Function table: four replicas of the 2,048 timeout codes, one per partition.
// After the block reset we write 0 into all 256 words of every replica, and
// only then do the lookup credits go out and the registers get access. A
// register write takes one cycle of all four replicas and a read one cycle of
// replica 0, and lookups wait in their buffers meanwhile.
module ctt_function_table (
  input  logic                  clk_half,
  input  logic                  half_reset,

  // registers
  input  logic                  table_write,
  input  logic                  table_read,
  input  logic [7:0]            table_address,
  input  logic [31:0]           table_write_data,
  output logic [31:0]           table_read_data,
  output logic                  table_ready,
  input  logic [14:0][19:0]     timeout,

  // partitions
  input  logic [3:0]            fn_req_valid,
  input  logic [3:0][9:0]       fn_req_tag,
  input  logic [3:0][10:0]      fn_req_func,
  output logic [3:0]            fn_credit,
  output logic [3:0]            fn_rsp_valid,
  output logic [3:0][9:0]       fn_rsp_tag,
  output logic [3:0][19:0]      fn_rsp_timeout,
  output logic [3:0]            fn_rsp_untimed
);

  logic [7:0]  clear_address;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_write_data;
  logic [3:0]  hold;

  // clearing after the block reset
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      clear_address <= 8'd0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      clear_address <= clear_address + 8'd1;
      table_ready <= clear_address == 8'd255;
    end
  end

  // SRAM cycles taken from the lookups
  assign hold_write = (!table_ready && !half_reset) || table_write;
  assign hold_address = table_ready ? table_address : clear_address;
  assign hold_write_data = table_ready ? table_write_data : 32'd0;
  assign hold[0] = hold_write || table_read;
  assign hold[1] = hold_write;
  assign hold[2] = hold_write;
  assign hold[3] = hold_write;

  // replicas
  ctt_function_replica u_replica0 (
    .clk_half        (clk_half),
    .half_reset      (half_reset),
    .table_ready     (table_ready),
    .hold            (hold[0]),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .read_data       (table_read_data),
    .timeout         (timeout),
    .fn_req_valid    (fn_req_valid[0]),
    .fn_req_tag      (fn_req_tag[0]),
    .fn_req_func     (fn_req_func[0]),
    .fn_credit       (fn_credit[0]),
    .fn_rsp_valid    (fn_rsp_valid[0]),
    .fn_rsp_tag      (fn_rsp_tag[0]),
    .fn_rsp_timeout  (fn_rsp_timeout[0]),
    .fn_rsp_untimed  (fn_rsp_untimed[0])
  );

  ctt_function_replica u_replica1 (
    .clk_half        (clk_half),
    .half_reset      (half_reset),
    .table_ready     (table_ready),
    .hold            (hold[1]),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .read_data       (),
    .timeout         (timeout),
    .fn_req_valid    (fn_req_valid[1]),
    .fn_req_tag      (fn_req_tag[1]),
    .fn_req_func     (fn_req_func[1]),
    .fn_credit       (fn_credit[1]),
    .fn_rsp_valid    (fn_rsp_valid[1]),
    .fn_rsp_tag      (fn_rsp_tag[1]),
    .fn_rsp_timeout  (fn_rsp_timeout[1]),
    .fn_rsp_untimed  (fn_rsp_untimed[1])
  );

  ctt_function_replica u_replica2 (
    .clk_half        (clk_half),
    .half_reset      (half_reset),
    .table_ready     (table_ready),
    .hold            (hold[2]),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .read_data       (),
    .timeout         (timeout),
    .fn_req_valid    (fn_req_valid[2]),
    .fn_req_tag      (fn_req_tag[2]),
    .fn_req_func     (fn_req_func[2]),
    .fn_credit       (fn_credit[2]),
    .fn_rsp_valid    (fn_rsp_valid[2]),
    .fn_rsp_tag      (fn_rsp_tag[2]),
    .fn_rsp_timeout  (fn_rsp_timeout[2]),
    .fn_rsp_untimed  (fn_rsp_untimed[2])
  );

  ctt_function_replica u_replica3 (
    .clk_half        (clk_half),
    .half_reset      (half_reset),
    .table_ready     (table_ready),
    .hold            (hold[3]),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .read_data       (),
    .timeout         (timeout),
    .fn_req_valid    (fn_req_valid[3]),
    .fn_req_tag      (fn_req_tag[3]),
    .fn_req_func     (fn_req_func[3]),
    .fn_credit       (fn_credit[3]),
    .fn_rsp_valid    (fn_rsp_valid[3]),
    .fn_rsp_tag      (fn_rsp_tag[3]),
    .fn_rsp_timeout  (fn_rsp_timeout[3]),
    .fn_rsp_untimed  (fn_rsp_untimed[3])
  );

endmodule
