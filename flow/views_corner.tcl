# Kit views of one corner for the view sessions
# The flow's setup.tcl knows only SS and FF, so the same LVT and SLVT files are found here by corner name.
# The register file has a typical view only, which serves every corner. The RVT buffer view is read only for
# the port driver that the constraints name.

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

source $platform/liberty_suppressions.tcl
set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]]
if {[llength $libs] != 10} { error "expected 10 cell libraries at $corner, found [llength $libs]" }
foreach lib $libs { read_liberty $lib }
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
