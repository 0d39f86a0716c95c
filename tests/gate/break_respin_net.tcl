# A copy of a placed database in which a second cell drives fence_in_s, one of the nets kept for B1
# DATABASE=<placed odb> OUTPUT=<copy> openroad -exit -no_init tests/gate/break_respin_net.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set net ""
foreach candidate [$block getNets] {
  if {[regexp {(^|[./])fence_in_s$} [$candidate getName]] && [llength [$candidate getITerms]] > 1} { set net $candidate }
}
if {$net eq ""} { error "no fence_in_s net with loads in $::env(DATABASE)" }
# A cell of the net's own driver's kind
set master [[[$net getFirstOutput] getInst] getMaster]
set inst [odb::dbInst_create $block $master respin_negative_driver]
# The net is dont_touch from global placement on, which a connection would refuse.
$net setDoNotTouch 0
[$inst findITerm Y] connect $net
puts "second driver: respin_negative_driver/Y on [$net getName]"
write_db $::env(OUTPUT)
