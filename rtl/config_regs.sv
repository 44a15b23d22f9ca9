// Configuration and status registers

module config_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,

  input  logic [3:0]  sts_ready,
  input  logic [3:0]  sts_commit,
  input  logic [3:0]  sts_reject,
  input  logic        malformed,

  output logic        lanes_ready,
  output logic        events_enabled,
  output logic [23:0] initial_diagonal,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [7:0]  rsp_addr,
  output logic [31:0] rsp_data
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_INITIAL_DIAGONAL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_COMMIT_COUNT = 8'h04;
  localparam logic [7:0] ADDR_REJECT_COUNT = 8'h05;
  localparam logic [7:0] ADDR_MALFORMED_COUNT = 8'h06;

  localparam logic [23:0] ID_FIXED = 24'h4A4E00;
  localparam logic [7:0] REVISION = 8'h02;

  logic [3:0]  status;
  logic [2:0]  commit_events;
  logic [2:0]  reject_events;
  logic [31:0] commit_count;
  logic [31:0] reject_count;
  logic [31:0] malformed_count;
  logic        write;
  logic        read;
  logic        queue_ready;
  logic [31:0] read_value;
  logic [7:0]  revision;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  assign write = reg_valid && reg_write;
  assign read = reg_valid && !reg_write && queue_ready;
  assign reg_ready = reg_write || queue_ready;
  assign lanes_ready = &status;

  // Register the lane status and the sums of the event pulses, which cross the strip
  // The pulses are summed before their register, so that the counters' carry chains start at a
  // flop beside them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
      commit_events <= 3'd0;
      reject_events <= 3'd0;
    end else begin
      status <= sts_ready;
      commit_events <= count_ones(sts_commit);
      reject_events <= count_ones(sts_reject);
    end
  end

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_enabled <= 1'b1;
      initial_diagonal <= 24'h10_0000;
    end else if (write) begin
      if (reg_addr == ADDR_CONTROL) begin
        events_enabled <= reg_wdata[0];
      end
      if (reg_addr == ADDR_INITIAL_DIAGONAL) begin
        initial_diagonal <= reg_wdata[23:0];
      end
    end
  end

  // Count events, and restart a counter on any write to it
  // A write sets the counter to the events of its own cycle, so that no event is lost. The
  // parser's malformed pulse is counted without a register, so that a read right behind a
  // malformed packet already counts it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_count <= 32'd0;
      reject_count <= 32'd0;
      malformed_count <= 32'd0;
    end else begin
      if (write && reg_addr == ADDR_COMMIT_COUNT) begin
        commit_count <= {29'd0, commit_events};
      end else begin
        commit_count <= commit_count + {29'd0, commit_events};
      end
      if (write && reg_addr == ADDR_REJECT_COUNT) begin
        reject_count <= {29'd0, reject_events};
      end else begin
        reject_count <= reject_count + {29'd0, reject_events};
      end
      if (write && reg_addr == ADDR_MALFORMED_COUNT) begin
        malformed_count <= {31'd0, malformed};
      end else begin
        malformed_count <= malformed_count + {31'd0, malformed};
      end
    end
  end

  // Metal revision, the low byte of the ID
  revision_field #(
    .VALUE(REVISION)
  ) u_revision (
    .value(revision)
  );

  // Select the read data
  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = {ID_FIXED, revision};
      ADDR_CONTROL: read_value = {31'd0, events_enabled};
      ADDR_INITIAL_DIAGONAL: read_value = {8'd0, initial_diagonal};
      ADDR_STATUS: read_value = {28'd0, status};
      ADDR_COMMIT_COUNT: read_value = commit_count;
      ADDR_REJECT_COUNT: read_value = reject_count;
      ADDR_MALFORMED_COUNT: read_value = malformed_count;
      default: read_value = 32'd0;
    endcase
  end

  // Queue read responses toward the egress
  skid_buffer #(
    .WIDTH(40),
    .HOLD_IDLE(1'b1)
  ) u_response_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(read),
    .in_ready(queue_ready),
    .in_data({reg_addr, read_value}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data({rsp_addr, rsp_data})
  );

  // Check the request handshake
  assert property (@(posedge clk) disable iff (!rst_n) reg_valid |-> lanes_ready)
    else $error("config_regs: register request before the lanes were ready");

endmodule
