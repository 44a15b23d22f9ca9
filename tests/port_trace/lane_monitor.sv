// Lane port monitor

module lane_port_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic [3:0]   scan_in,
  input logic [3:0]   scan_out,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic         cmd_last,
  input logic [127:0] cmd_data,
  input logic         res_valid,
  input logic         res_ready,
  input logic [9:0]   res_addr,
  input logic [127:0] res_data,
  input logic [23:0]  cfg_initial_diagonal,
  input logic         sts_ready,
  input logic         sts_commit,
  input logic         sts_reject,
  input logic [268:0] tone_in,
  input logic [268:0] tone_out
);

  // Sample every port just before the edge, as a flop would
  clocking edge_sample @(posedge clk);
    input #1step rst_n, scan_en, test_mode, scan_in, scan_out, cmd_valid, cmd_ready, cmd_last, cmd_data,
                 res_valid, res_ready, res_addr, res_data, cfg_initial_diagonal, sts_ready, sts_commit,
                 sts_reject, tone_in, tone_out;
  endclocking

  string  folder;
  string  instance_name;
  integer file = 0;
  longint cycles = 0;

  function automatic string parent_path(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return path;
  endfunction

  // Open one file for the instance that the monitor is bound into
  initial begin
    if ($value$plusargs("port_trace=%s", folder)) begin
      instance_name = parent_path($sformatf("%m"));
      file = $fopen({folder, "/", instance_name, ".trace"}, "w");
      if (file == 0) $fatal(1, "port trace: cannot write %s/%s.trace", folder, instance_name);
      $fwrite(file, "ports %s rst_n:1 scan_en:1 test_mode:1 scan_in:4 scan_out:4 cmd_valid:1 cmd_ready:1",
              instance_name);
      $fwrite(file, " cmd_last:1 cmd_data:128 res_valid:1 res_ready:1 res_addr:10 res_data:128");
      $fwrite(file, " cfg_initial_diagonal:24 sts_ready:1 sts_commit:1 sts_reject:1 tone_in:269 tone_out:269\n");
    end
  end

  // Write one line a rising edge
  always @(edge_sample) begin
    if (file != 0) begin
      cycles++;
      $fwrite(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              edge_sample.rst_n, edge_sample.scan_en, edge_sample.test_mode, edge_sample.scan_in,
              edge_sample.scan_out, edge_sample.cmd_valid, edge_sample.cmd_ready, edge_sample.cmd_last,
              edge_sample.cmd_data, edge_sample.res_valid, edge_sample.res_ready, edge_sample.res_addr,
              edge_sample.res_data, edge_sample.cfg_initial_diagonal, edge_sample.sts_ready,
              edge_sample.sts_commit, edge_sample.sts_reject, edge_sample.tone_in, edge_sample.tone_out);
    end
  end

  // Close with the count, so that a trace cut short shows
  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d\n", cycles);
      $fclose(file);
    end
  end

endmodule

bind lane lane_port_monitor u_port_monitor (.*);
