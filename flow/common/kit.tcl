# ---------------------------------------------------------------
# kit.tcl  ASAP7 views and cells for both levels
# ---------------------------------------------------------------

set kit_dir         $::env(PLATFORM_DIR)

# Views
set kit_tech_lef    $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs   [list \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_cell_gds    [list \
  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Liberty of one corner (SS, TT or FF) for all three threshold flavours
proc kit_liberty {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120  INVBUF 220122  OA 211120  SIMPLE 211120} {
      lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The technology LEF gives the cuts no resistance. These are the
# platform's via resistances in ohms, which the views' extraction sets as
# sign-off's does.
set kit_cut_ohms    {V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2  V7 8.2  V8 6.3  V9 6.3}

# Cells
set kit_site        asap7sc7p5t
set kit_tap_cell    TAPCELL_ASAP7_75t_R

# The xp and x1p sizes have poor pin access
set kit_dont_use    {*x1p*_ASAP7* *xp*_ASAP7*}

# Plain fillers only, in each threshold flavour so that the implants stay
# whole. Decap cells set after routing can break spacing to the wires.
set kit_fill_cells  {}
foreach vt {R L SL} {
  lappend kit_fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
