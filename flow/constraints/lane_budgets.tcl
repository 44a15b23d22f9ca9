# Lane port budgets

# Each entry: interface, direction, ports, the outside delay in func mode (latest, earliest), the
# same in shift mode, and the reason. Delays are in ns against the mean clock arrival at the
# lane's registers, or in percent of the period. This table was revised once, from the flat run
# of the first full sign-off, and its derivation is in doc/integration.rst, section Port budgets.
set lane_budgets {
    command  input   {cmd_valid cmd_last cmd_data*}      4.0   0.0   50%   0.0   "the distributor slice stands 20 um west of the lane"
    command  output  {cmd_ready}                         4.0   0.0   50%   0.0   "read by the same slice"
    result   output  {res_valid res_addr* res_data*}     4.0   0.0   50%   0.0   "the egress slice stands 20 um west of the lane"
    result   input   {res_ready}                         4.0   0.0   50%   0.0   "driven by the egress slice"
    config   input   {cfg_initial_diagonal*}             4.0   0.0   50%   0.0   "static, from a register in the strip"
    status   output  {sts_*}                             4.0   0.0   50%   0.0   "registered in the strip"
    tone     input   {tone_in*}                          4.5  -0.2   11.0 -0.2   "lane 0 is fed from the tracker's port (3.8 ns, or half the shift period) through a port buffer; the earliest allows for the tracker's mean arrival lying before a lane's own"
    tone     output  {tone_out*}                         4.1   0.0   11.0  0.0   "lane 3 drives the tracker's port (3.4 ns, or half the shift period) through a port buffer; with the input budget it covers the period less setup uncertainty plus a channel"
    scan     input   {scan_in* scan_en test_mode}        6.25 -0.2   12.5 -0.2   "lanes 0 and 2 are fed from the tracker's scan ports (half a period) across the strip"
    scan     output  {scan_out*}                         3.75  0.0   50%   0.0   "drives the next lane across a channel, or the top's segment beside the lane"
    reset    input   {rst_n}                             6.5   0.0   12.5  0.0   "from the tracker's port (half a period) through the top's reset buffers"
}
