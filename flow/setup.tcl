# Libraries, corners and wire values shared by every stage
# A derivative outline names its own settings file.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
} else {
  source flow/settings.tcl
}
# A layout that adds to its outline's grid names the additions in a file of its own.
if {[info exists ::env(GRID_SETTINGS)] && $::env(GRID_SETTINGS) ne ""} {
  source $::env(GRID_SETTINGS)
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# corners: SS for setup, FF for hold
# The macros have one typical view, which is read again under a library name of its own
# for the fast corner, since one name can stand in one corner only. A session that reads a
# finished build gives SCRATCH_DIR, so the copies never land in that build.
set scratch $build
if {[info exists ::env(SCRATCH_DIR)]} {
  set scratch $::env(SCRATCH_DIR)
}
file mkdir $scratch/libs
foreach macro {fakeram7_64x256 fakeram_256x128} {
  set source [open $lib_dir/$macro.lib]
  set text [read $source]
  close $source
  regsub "library\\s*\\(\\s*$macro\\s*\\)" $text "library(${macro}_fast)" text
  set copy [open $scratch/libs/${macro}_fast.lib w]
  puts -nonewline $copy $text
  close $copy
}
# A session of one corner (CORNERS=slow or fast) writes that corner's timing view.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach {corner pvt} {slow SS fast FF} {
  if {$corner ni $corners} continue
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  if {"slow" in $corners} {
    read_liberty -corner slow $lib_dir/$macro.lib
  }
  if {"fast" in $corners} {
    read_liberty -corner fast $scratch/libs/${macro}_fast.lib
  }
}
