# ============================================================================
# kit.tcl : ASAP7 views, wire values and cell choices
# ============================================================================

# ----------------------------------------------------------------------------
# Kit location
# ----------------------------------------------------------------------------

if {[info exists ::env(FLOW_HOME)]} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set kit_vts       {R L SL}
set kit_site      asap7sc7p5t
set kit_tap       TAPCELL_ASAP7_75t_R
set kit_dont_use  {*x1p*_ASAP7* *xp*_ASAP7*}

# Plain flops and their scan twins. SDFHx1 to x4 have only QN, so every
# chain stage inverts.
set kit_scan_map {
  DFFHQNx1_ASAP7_75t_R   SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R   SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R   SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L   SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L   SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL  SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL  SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL  SDFHx3_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc kit_read_lefs {macro_lefs} {
  global kit_dir kit_vts
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# The cell libraries go first because the first Liberty read sets the time
# unit (ps), and the kit's register file views are in ns. A scene name reads
# the files into that scene of a session with several corners.
proc kit_read_libs {corner macro_libs {scene ""}} {
  global kit_lib_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    foreach group {AO OA SIMPLE} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach file [concat $files $macro_libs] {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Slow and fast corners in one session, for repairs that weigh setup and
# hold together. corners pairs each scene with the kit's corner.
#
# The FF libraries lack a few XOR and XNOR timing groups that the SS ones
# have, and the timer warns of each such cell when it first times one. The
# warning is suppressed, since it would otherwise stop the constraint check.
proc kit_read_corner_libs {corners macro_libs} {
  suppress_message STA 1122
  define_corners {*}[dict keys $corners]
  dict for {scene corner} $corners {
    kit_read_libs $corner $macro_libs $scene
  }
}

# ----------------------------------------------------------------------------
# Wire values and tracks
# ----------------------------------------------------------------------------

proc kit_set_wire_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

proc kit_make_tracks {} {
  global kit_dir
  source $kit_dir/openRoad/make_tracks.tcl
}
