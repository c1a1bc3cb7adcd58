# ASAP7 timing views

define_corners ss ff

# The platform's FF views differ from SS in arc names and carry arcs from
# outputs, which OpenSTA reports cell by cell.
suppress_message STA 1111
suppress_message STA 1212

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
              SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}

# Read standard cells first, since the first library sets the units (ps, fF)
foreach {corner tag} {ss SS ff FF} {
  foreach vt [concat $::env(ASAP7_USE_VT) $::env(REPAIR_VT)] {
    foreach family $families {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $tag]
    }
  }
}

# SRAM views are typical only, so both corners take the same file
foreach corner {ss ff} {
  foreach macro $::env(SLICE_MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
