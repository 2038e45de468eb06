// One partition's replica of the function table and its lookup port.
// Lookups from the partition are registered, then go to the SRAM at once or
// wait in an eight-entry buffer while the registers or the clearing hold the
// SRAM. Each lookup that enters the SRAM returns a credit, and its answer is
// registered one cycle later: the code of the function picks its timeout.
module ctt_function_replica (
  input  logic              clk_half,
  input  logic              half_reset,
  input  logic              table_ready,

  // SRAM cycle taken by the registers or the clearing
  input  logic              hold,
  input  logic              hold_write,
  input  logic [7:0]        hold_address,
  input  logic [31:0]       hold_write_data,
  output logic [31:0]       read_data,
  input  logic [14:0][19:0] timeout,

  // partition
  input  logic              fn_req_valid,
  input  logic [9:0]        fn_req_tag,
  input  logic [10:0]       fn_req_func,
  output logic              fn_credit,
  output logic              fn_rsp_valid,
  output logic [9:0]        fn_rsp_tag,
  output logic [19:0]       fn_rsp_timeout,
  output logic              fn_rsp_untimed
);

  localparam int DEPTH = 8;

  logic                    request_valid;
  logic [9:0]              request_tag;
  logic [10:0]             request_func;

  logic [9:0]              queue_tag [DEPTH];
  logic [10:0]             queue_func [DEPTH];
  logic [2:0]              queue_head;
  logic [2:0]              queue_tail;
  logic [3:0]              queue_count;
  logic                    queue_empty;
  logic                    push;
  logic                    pop;

  logic                    issue;
  logic [9:0]              issue_tag;
  logic [10:0]             issue_func;

  logic [2:0]              credits_owed;

  logic                    lookup_valid;
  logic [9:0]              lookup_tag;
  logic [2:0]              lookup_select;
  logic [3:0]              code;
  logic [15:0][19:0]       timeout_by_code;

  // request register
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fn_req_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    request_tag <= fn_req_tag;
    request_func <= fn_req_func;
  end

  // lookup buffer, bypassed when empty
  assign queue_empty = queue_count == 4'd0;
  assign issue = (request_valid || !queue_empty) && !hold;
  assign push = request_valid && !(issue && queue_empty);
  assign pop = issue && !queue_empty;
  assign issue_tag = queue_empty ? request_tag : queue_tag[queue_head];
  assign issue_func = queue_empty ? request_func : queue_func[queue_head];

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk_half) begin
    if (push) begin
      queue_tag[queue_tail] <= request_tag;
      queue_func[queue_tail] <= request_func;
    end
  end

  // SRAM
  ctt_ram_256x32 u_memory (
    .clk        (clk_half),
    .enable     (hold || issue),
    .write      (hold_write),
    .address    (hold ? hold_address : issue_func[10:3]),
    .write_data (hold_write_data),
    .read_data  (read_data)
  );

  // Credits: seven after the clearing, then one per lookup issued. A returned
  // credit goes out at once and an initial one waits for a free cycle. The
  // credit loop through both sides' registers is five clk_half cycles, so
  // seven keep one lookup per cycle going across two held cycles.
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      credits_owed <= 3'd7;
      fn_credit <= 1'b0;
    end else begin
      fn_credit <= table_ready && (issue || credits_owed != 3'd0);
      if (table_ready && !issue && credits_owed != 3'd0) begin
        credits_owed <= credits_owed - 3'd1;
      end
    end
  end

  // lookup in the SRAM
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
    end
  end

  always_ff @(posedge clk_half) begin
    if (issue) begin
      lookup_tag <= issue_tag;
      lookup_select <= issue_func[2:0];
    end
  end

  // answer
  assign code = read_data[{lookup_select, 2'b00} +: 4];
  assign timeout_by_code = {20'd0, timeout};

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      fn_rsp_valid <= 1'b0;
    end else begin
      fn_rsp_valid <= lookup_valid;
    end
  end

  // The SRAM drives X after a cycle without an access, so the answer loads
  // only after a lookup.
  always_ff @(posedge clk_half) begin
    if (lookup_valid) begin
      fn_rsp_tag <= lookup_tag;
      fn_rsp_timeout <= timeout_by_code[code];
      fn_rsp_untimed <= code == 4'hF;
    end
  end

endmodule
