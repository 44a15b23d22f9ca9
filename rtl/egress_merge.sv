// Egress merge of lane results and register data

module egress_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              events_enabled,

  input  logic [3:0]        res_valid,
  output logic [3:0]        res_ready,
  input  logic [3:0][9:0]   res_addr,
  input  logic [3:0][127:0] res_data,

  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [7:0]        rsp_addr,
  input  logic [31:0]       rsp_data,

  output logic              coef_valid,
  output logic [11:0]       coef_addr,
  output logic [127:0]      coef_data
);

  logic [3:0]        slice_valid;
  logic [3:0]        slice_ready;
  logic [3:0][9:0]   slice_addr;
  logic [3:0][127:0] slice_data;

  logic [1:0]        half_last_grant;
  logic [1:0]        half_grant;
  logic [1:0]        half_load;
  logic [1:0]        half_drop;
  logic [1:0]        half_push;
  logic [1:0]        half_space;
  logic [1:0][11:0]  half_in_addr;
  logic [1:0][127:0] half_in_data;
  logic [1:0]        half_valid;
  logic [1:0]        half_taken;
  logic [1:0][11:0]  half_addr;
  logic [1:0][127:0] half_data;

  logic [2:0]        center_request;
  logic [1:0]        center_last_grant;
  logic [1:0]        center_grant;
  logic              center_any;

  // Register the results beside lanes 0 and 1
  skid_buffer #(
    .WIDTH(138),
    .HOLD_IDLE(1'b1)
  ) u_slice0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(res_valid[0]),
    .in_ready(res_ready[0]),
    .in_data({res_addr[0], res_data[0]}),
    .out_valid(slice_valid[0]),
    .out_ready(slice_ready[0]),
    .out_data({slice_addr[0], slice_data[0]})
  );

  skid_buffer #(
    .WIDTH(138),
    .HOLD_IDLE(1'b1)
  ) u_slice1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(res_valid[1]),
    .in_ready(res_ready[1]),
    .in_data({res_addr[1], res_data[1]}),
    .out_valid(slice_valid[1]),
    .out_ready(slice_ready[1]),
    .out_data({slice_addr[1], slice_data[1]})
  );

  // Register the results beside lanes 2 and 3
  skid_buffer #(
    .WIDTH(138),
    .HOLD_IDLE(1'b1)
  ) u_slice2 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(res_valid[2]),
    .in_ready(res_ready[2]),
    .in_data({res_addr[2], res_data[2]}),
    .out_valid(slice_valid[2]),
    .out_ready(slice_ready[2]),
    .out_data({slice_addr[2], slice_data[2]})
  );

  skid_buffer #(
    .WIDTH(138),
    .HOLD_IDLE(1'b1)
  ) u_slice3 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(res_valid[3]),
    .in_ready(res_ready[3]),
    .in_data({res_addr[3], res_data[3]}),
    .out_valid(slice_valid[3]),
    .out_ready(slice_ready[3]),
    .out_data({slice_addr[3], slice_data[3]})
  );

  // Pick one lane of each half in turn
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (slice_valid[2 * half] && slice_valid[2 * half + 1]) begin
        half_grant[half] = !half_last_grant[half];
      end else begin
        half_grant[half] = slice_valid[2 * half + 1];
      end
      half_load[half] = (slice_valid[2 * half] || slice_valid[2 * half + 1]) && half_space[half];
      slice_ready[2 * half] = half_load[half] && !half_grant[half];
      slice_ready[2 * half + 1] = half_load[half] && half_grant[half];
      half_drop[half] = slice_addr[2 * half + half_grant[half]][9] && !events_enabled;
      half_push[half] = half_load[half] && !half_drop[half];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_last_grant <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (half_load[half]) begin
          half_last_grant[half] <= half_grant[half];
        end
      end
    end
  end

  // Translate result beats and rejection events to egress addresses
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (slice_addr[2 * half + half_grant[half]][9]) begin
        half_in_addr[half] = {4'hC, slice_addr[2 * half + half_grant[half]][8:3], half[0], half_grant[half]};
        half_in_data[half] = {125'd0, slice_addr[2 * half + half_grant[half]][2:0]};
      end else begin
        half_in_addr[half] = {1'b0, slice_addr[2 * half + half_grant[half]][8:3], half[0], half_grant[half], slice_addr[2 * half + half_grant[half]][2:0]};
        half_in_data[half] = slice_data[2 * half + half_grant[half]];
      end
    end
  end

  // Hold each half's word in a slice of its own
  // The centre's grant then only steers these slices, and the path from it
  // stops before the round-robin of the half.
  skid_buffer #(
    .WIDTH(140),
    .HOLD_IDLE(1'b1)
  ) u_half0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(half_push[0]),
    .in_ready(half_space[0]),
    .in_data({half_in_addr[0], half_in_data[0]}),
    .out_valid(half_valid[0]),
    .out_ready(half_taken[0]),
    .out_data({half_addr[0], half_data[0]})
  );

  skid_buffer #(
    .WIDTH(140),
    .HOLD_IDLE(1'b1)
  ) u_half1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(half_push[1]),
    .in_ready(half_space[1]),
    .in_data({half_in_addr[1], half_in_data[1]}),
    .out_valid(half_valid[1]),
    .out_ready(half_taken[1]),
    .out_data({half_addr[1], half_data[1]})
  );

  // Pick a half or the register data in turn at the centre
  assign center_request = {rsp_valid, half_valid};
  assign center_any = center_request != 3'b000;

  always_comb begin
    case (center_last_grant)
      2'd0: center_grant = center_request[1] ? 2'd1 : (center_request[2] ? 2'd2 : 2'd0);
      2'd1: center_grant = center_request[2] ? 2'd2 : (center_request[0] ? 2'd0 : 2'd1);
      default: center_grant = center_request[0] ? 2'd0 : (center_request[1] ? 2'd1 : 2'd2);
    endcase
  end

  assign half_taken[0] = center_any && center_grant == 2'd0;
  assign half_taken[1] = center_any && center_grant == 2'd1;
  assign rsp_ready = center_any && center_grant == 2'd2;

  // Register the egress word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      center_last_grant <= 2'd0;
    end else begin
      coef_valid <= center_any;
      if (center_any) begin
        center_last_grant <= center_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (center_any) begin
      case (center_grant)
        2'd0: begin
          coef_addr <= half_addr[0];
          coef_data <= half_data[0];
        end
        2'd1: begin
          coef_addr <= half_addr[1];
          coef_data <= half_data[1];
        end
        default: begin
          coef_addr <= {4'h8, rsp_addr};
          coef_data <= {96'd0, rsp_data};
        end
      endcase
    end
  end

  // Check the merge
  assert property (@(posedge clk) disable iff (!rst_n) center_any |-> center_request[center_grant])
    else $error("egress_merge: grant to an idle input");
  assert property (@(posedge clk) disable iff (!rst_n) (res_valid & ~res_ready) != 4'd0 |=> (res_valid & $past(res_valid & ~res_ready)) == $past(res_valid & ~res_ready))
    else $error("egress_merge: a lane withdrew a result beat");

endmodule
