# Top level views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slice_views $::env(SLICE_VIEWS)

# Read LEFs and one corner of Liberty
proc read_views {corner} {
  global platform_dir slice_views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $slice_views/mee_slice.lef
  foreach pattern [list "*_RVT_${corner}_nldm_2*.lib*"] {
    foreach file [lsort [glob $platform_dir/lib/NLDM/$pattern]] {
      read_liberty $file
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
  read_liberty $slice_views/mee_slice_${corner}.lib
}
