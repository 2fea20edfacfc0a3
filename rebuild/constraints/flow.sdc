# Wolin-FAU placement and repair constraints of release 1.2.1

# Units are ps and fF, as in the ASAP7 Liberty.

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# lite_clk is clk divided by two outside the block. Both waveforms rise at 0 ps, so every
# rising edge of lite_clk falls on a rising edge of clk and the paths between the two
# domains are timed as synchronous.
create_clock -name lite_clk -period 1886 -waveform {0 943} [get_ports lite_clk]
set_clock_uncertainty -setup 28 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]

# Lite clock mux
set lite_mux [get_pins u_lite_clock_mux.u_clock_select/Y]
# Name the functional clock at the mux output, so that the AXI4-Lite domain is timed on
# lite_clk alone while the tree is built. The tree builder stops (CTS-0114) where two clocks
# are created on one pin, so the scan clock joins only once the tree exists.
create_generated_clock -name lite_clk_mux -combinational -source [get_ports lite_clk] -master_clock lite_clk $lite_mux
set_clock_uncertainty -setup 28 [get_clocks lite_clk_mux]
set_clock_uncertainty -hold 8 [get_clocks lite_clk_mux]
# Keep 20 ps more hold slack on the paths between clk and the AXI4-Lite domain than on the
# others, so that the chip may deliver the two clocks about 20 ps apart at the block's
# pins. The sign-off modes time these paths with the plain 8 ps.
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks {lite_clk lite_clk_mux}]
set_clock_uncertainty -hold 28 -from [get_clocks {lite_clk lite_clk_mux}] -to [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # Add clk through the mux as in scan test, so that repair also sees the shift paths
    # between the two domains.
    create_generated_clock -name scan_clk_mux -combinational -source [get_ports clk] -master_clock clk -add $lite_mux
    set_clock_uncertainty -setup 28 [get_clocks scan_clk_mux]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk_mux]
    # Time no path between the functional and the scan clock of the AXI4-Lite domain, since
    # the mux passes only one of them at a time.
    set_clock_groups -physically_exclusive -group {lite_clk lite_clk_mux} -group scan_clk_mux
}

# Mode
# test_mode and scan_en have no case analysis here, so that placement and repair see the
# scan paths beside the functional ones. Each sign-off mode holds them at its own values.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# Derate the SRAMs by 10% because their Liberty is a typical view at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk_mux]

# Stream input
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 470 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Stream output
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 470 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# Commit port
set commit_out [get_ports {commit_scalar* commit_index* commit_valid}]
set_output_delay {*}$core -max 380 $commit_out
set_output_delay {*}$core -min 0 $commit_out
set_input_delay {*}$core -max 380 [get_ports commit_ready]
set_input_delay {*}$core -min 0 [get_ports commit_ready]

# AXI4-Lite
set lite_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$lite -max 850 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 850 $lite_out
set_output_delay {*}$lite -min 0 $lite_out
# In scan test the tester drives these inputs against the scan clock at the core's mean
# arrival. That launch is no clk launch in any functional mode, and here it would also reach
# the lite_clk captures with the 28 ps hold uncertainty between the domains, so the flow
# leaves it out: the hold stage after global routing repairs these inputs under the shift
# mode's own constraints.

# Interrupt
set_output_delay {*}$lite -max 380 [get_ports irq]
set_output_delay {*}$lite -min 0 [get_ports irq]

# Scan ports, at the functional budget, which is tighter than the tester's
set scan_in [get_ports {scan_in*}]
set_input_delay {*}$core -max 380 $scan_in
set_input_delay {*}$core -min 0 $scan_in

# Scan enable
# scan_en changes only in test mode, where the shift clock has a 10 ns period and the
# tester's 3 ns budget; the functional sign-off mode holds it at 0. Time it here over ten
# core periods from the same 3 ns, which leaves 6.4 ns against the shift mode's 7 ns,
# so that the flow repairs its fan-out tree to the shift budget and not to the core
# period. Hold stays on the launching edge.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set scan_clocks [get_clocks {clk scan_clk_mux} -quiet]
set_multicycle_path -setup 10 -from [get_ports scan_en] -to $scan_clocks
set_multicycle_path -hold 9 -from [get_ports scan_en] -to $scan_clocks
# The AXI4-Lite domain's functional clock has twice the period, so five of its cycles
# span the same time.
set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks lite_clk_mux]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks lite_clk_mux]
set_output_delay {*}$core -max 380 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous and static inputs
# rst_n and lite_rst_n reach only the first stage of their synchronizers, and test_mode is
# static during any test. Bound their wires to one core period and drop the hold check,
# which has no meaning for an input that is not clocked.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n test_mode}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n test_mode}]

# Clock network
# Hold every pin of the clock network to a tenth of the core clock period (943 ps).
set_max_transition 94 -clock_path [all_clocks]
