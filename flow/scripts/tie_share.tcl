# ============================================================================
# tie_share.tcl : nearby tie cells merged up to the fanout limit
# ============================================================================

# The flow's tie repair gives every tied pin a tie cell of its own, which
# at the top was 2,370 cells for the reset pins of flops without a reset.
# After global placement the ties within one bin of TIE_SHARE_BIN um
# share a cell, up to TIE_SHARE_LOADS pins each, so the rest are removed.
set block [ord::get_db_block]
set bin   [ord::microns_to_dbu $::env(TIE_SHARE_BIN)]
set limit $::env(TIE_SHARE_LOADS)

set removed 0
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  # Ties by bin
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  }

  dict for {key ties} $bins {
    set keeper_net ""
    set keeper_loads 0
    foreach inst $ties {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          lappend loads $iterm
        }
      }
      if {[llength [$net getBTerms]] > 0} continue

      # Loads move to the keeper while it has room
      if {$keeper_net ne "" && $keeper_loads + [llength $loads] <= $limit} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $keeper_net
        }
        incr keeper_loads [llength $loads]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      } else {
        set keeper_net $net
        set keeper_loads [llength $loads]
      }
    }
  }
}
utl::info FLW 702 "$removed tie cells removed, their pins moved to a tie cell within $::env(TIE_SHARE_BIN) um"
