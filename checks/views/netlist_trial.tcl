# ---------------------------------------------------------------
# netlist_trial.tcl  netlist view against the signed-off netlist
# ---------------------------------------------------------------

set views_dir [file dirname [file normalize [info script]]]
set root_dir  [file dirname [file dirname $views_dir]]
source [file join $views_dir trial.tcl]

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}
source [file join $root_dir flow common kit.tcl]

# ===============================================================
# Listing
# ===============================================================

# With LISTING set, the session reads one netlist and writes its sorted
# listing: ports, cells with a signal pin, and each net as the sorted set
# of pins it joins. Net names play no part, and backslashes are dropped
# from names because writers escape the hierarchy dividers differently.
# Cells without a signal pin (taps, fill) are counted apart.
if {[info exists ::env(LISTING)]} {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  set block [ord::get_db_block]

  set lines {}
  set physical 0
  foreach bterm [$block getBTerms] {
    lappend lines "port [$bterm getName] [$bterm getIoType]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {$signals eq {}} {
      incr physical
      continue
    }
    lappend lines "cell [string map {\\ {}} [$inst getName]] [$master getName]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members [lmap bterm [$net getBTerms] {string cat "port:" [$bterm getName]}]
    foreach iterm [$net getITerms] {
      lappend members "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    if {[llength $members] > 0} {
      lappend lines "net [join [lsort $members] { }]"
    }
  }
  set handle [open $::env(LISTING) w]
  puts $handle [join [lsort $lines] \n]
  puts $handle "physical $physical"
  close $handle
  exit 0
}

# ===============================================================
# Comparison
# ===============================================================

set work_dir $::env(WORK_DIR)
file mkdir $work_dir

proc listing {name netlist} {
  set file [file join $::work_dir $name.listing]
  set ::env(LISTING) $file
  set ::env(NETLIST) $netlist
  exec openroad -exit -no_init -no_splash [info script] > $file.log 2>@1
  unset ::env(LISTING)
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return [list $file $lines]
}

proc count {lines kind} {
  return [llength [lsearch -all $lines "$kind *"]]
}

set inputs_ok [check inputs {
  foreach file [list $::env(VIEW_NETLIST) $::env(SIGNOFF_NETLIST)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  lassign [listing view $::env(VIEW_NETLIST)] view_file view_lines
  lassign [listing signoff $::env(SIGNOFF_NETLIST)] signoff_file signoff_lines
  list 1 "$::env(VIEW_NETLIST) against $::env(SIGNOFF_NETLIST)"
}]
if {!$inputs_ok} {
  finish
}

check structure {
  set view_logic [lrange $view_lines 0 end-1]
  set signoff_logic [lrange $signoff_lines 0 end-1]
  set figures [format "%d ports, %d cells, %d nets" \
    [count $view_logic port] [count $view_logic cell] [count $view_logic net]]
  foreach {name logic lines} [list view $view_logic $view_lines signoff $signoff_logic $signoff_lines] {
    set hash [lindex [exec sha256sum << [join $logic \n]] 0]
    puts "FIGURE netlist $name ports [count $logic port] cells [count $logic cell] nets [count $logic net]\
          [lindex $lines end] sha256 [string range $hash 0 15]"
  }
  if {$view_logic eq $signoff_logic} {
    list 1 "$figures, equal; cells without a signal pin: [lindex $view_lines end 1] in the view, [lindex $signoff_lines end 1] signed off"
  } else {
    set only_view {}
    set only_signoff {}
    foreach line $view_logic {
      dict incr only_view $line
    }
    foreach line $signoff_logic {
      if {[dict exists $only_view $line] && [dict get $only_view $line] > 0} {
        dict incr only_view $line -1
      } else {
        lappend only_signoff $line
      }
    }
    set only_view [dict keys [dict filter $only_view value {[1-9]*}]]
    list 0 "view $figures; [llength $only_view] lines only in the view ([some $only_view]), [llength $only_signoff] only signed off ([some $only_signoff])"
  }
}

finish
