// Tracker port monitor

module tracker_port_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out,
  input logic         in_valid,
  input logic         in_ready,
  input logic         in_last,
  input logic [127:0] in_data,
  input logic         coef_valid,
  input logic [11:0]  coef_addr,
  input logic [127:0] coef_data,
  input logic [268:0] tone_in,
  input logic [268:0] tone_out
);

  // Sample every port just before the edge, as a flop would
  clocking edge_sample @(posedge clk);
    input #1step rst_n, scan_en, test_mode, scan_in, scan_out, in_valid, in_ready, in_last, in_data,
                 coef_valid, coef_addr, coef_data, tone_in, tone_out;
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
      $fwrite(file, "ports %s rst_n:1 scan_en:1 test_mode:1 scan_in:8 scan_out:8 in_valid:1 in_ready:1",
              instance_name);
      $fwrite(file, " in_last:1 in_data:128 coef_valid:1 coef_addr:12 coef_data:128 tone_in:269 tone_out:269\n");
    end
  end

  // Write one line a rising edge
  always @(edge_sample) begin
    if (file != 0) begin
      cycles++;
      $fwrite(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              edge_sample.rst_n, edge_sample.scan_en, edge_sample.test_mode, edge_sample.scan_in,
              edge_sample.scan_out, edge_sample.in_valid, edge_sample.in_ready, edge_sample.in_last,
              edge_sample.in_data, edge_sample.coef_valid, edge_sample.coef_addr, edge_sample.coef_data,
              edge_sample.tone_in, edge_sample.tone_out);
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

bind tracker tracker_port_monitor u_port_monitor (.*);
