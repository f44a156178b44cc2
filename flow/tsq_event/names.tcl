# Net names of the routed partition apart from its instance names, ahead of extraction for the ECO
source flow/common/session.tcl

start_session slow
load_checkpoint 5_route
set block [ord::get_db_block]

# The clock scripts name each buffer's output net after the buffer, and a parasitics file cannot tell such
# a net from the instance, so its parasitics were lost and the route stage's timing read 0.13 ns too
# much setup slack.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "net $name cannot be renamed to ${name}_net"
    }
    incr renamed
  }
}
puts "names: $renamed nets renamed apart from their drivers"

save_checkpoint 5_1_named
