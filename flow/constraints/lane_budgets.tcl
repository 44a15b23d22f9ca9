# Lane port budgets

# Each line: interface, direction, ports, outside delay (ns, or percent of the
# period) and the reason. Every input and output has a minimum of 0.0 ns.
set lane_budgets {
    command  input   {cmd_valid cmd_last cmd_data*}       4.0   "the distributor slice stands 20 um west of the lane"
    command  output  {cmd_ready}                          4.0   "read by the same slice"
    result   output  {res_valid res_addr* res_data*}      4.0   "the egress slice stands 20 um west of the lane"
    result   input   {res_ready}                          4.0   "driven by the egress slice"
    config   input   {cfg_initial_diagonal*}              4.0   "static, from a register in the strip"
    status   output  {sts_*}                              4.0   "registered in the strip"
    tone     input   {tone_in*}                           3.9   "the corridor wire of about 2 ns lies inside, on this side"
    tone     output  {tone_out*}                          4.45  "short wire; with the input side it covers the period less setup uncertainty plus a channel"
    scan     input   {scan_in* scan_en test_mode}         50%   "scan ports of the top, half a period away"
    scan     output  {scan_out*}                          50%   "scan ports of the top, half a period away"
    reset    input   {rst_n}                              50%   "asynchronous, and bounded by a maximum delay as well"
}
