# Views of the metal fix's stages, which read and write DEF
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(METAL_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}
