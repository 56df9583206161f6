# The axil_clk port buffer hangs on the clock mux's output, and the tree builder skips a net that
# already has a buffer, which left the 94 register block flops on one net (1.3 ns, fanout 95). The
# buffer is taken off here and put back on the tree's root net after the build (cts_post.tcl).
set mux_output [[[ord::get_db_block] findInst u_clock_divider.u_clock_mux.u_cell] findITerm X]
set ::evb_reg_clock_net [$mux_output getNet]
set ::evb_port_buffer_inputs {}
foreach iterm [$::evb_reg_clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    lappend ::evb_port_buffer_inputs $iterm
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::evb_port_buffer_inputs] port buffers taken off [$::evb_reg_clock_net getName]"
if {[llength $::evb_port_buffer_inputs] != 1} {
  error "cts_pre: expected the axil_clk port buffer alone on the reg_clk root"
}
