# an input port whose net reaches logic with no buffer gets one beside its pin. The placer's port
# buffering passed over stat_ready in the deep-residual derivative, which left the status handshake
# with no buffer at the port. The buffer is kept from the later repairs, which removed it as a plain
# buffer in the first run
set block [ord::get_db_block]
set skipped $::env(ICE_PORT_BUFFER_SKIP)
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $skipped} continue
  set masters [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $masters] && [llength [lsearch -all -not $masters sg13g2_buf_*]] == 0} continue
  set buffer [insert_buffer -buffer_cell $::env(ICE_PORT_BUFFER) -net [get_nets $name] \
    -buffer_name port_buffer -net_name port_net]
  set box [$bterm getBBox]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setDoNotTouch 1
  utl::info FLW 991 "input $name drove [join $masters {, }] and now drives [get_full_name $buffer]"
  incr added
}
utl::info FLW 992 "$added input ports buffered"
