# Bad layouts for the flow checks

source [file join [file dirname [info script]] .. .. flow lane stage.tcl]
read_physical
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set edit $::env(EDIT)

# Find a macro by the end of its name
proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "edit_layout: no macro matches $pattern"
}

switch $edit {
  overlap {
    # Move bank 1 onto bank 0
    set bank [macro {*g_bank*1*u_macro}]
    lassign [[macro {*g_bank*0*u_macro}] getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setLocation $x [expr {$y - 100000}]
  }
  off_grid {
    # Move the diagonal memory by one database unit
    set diagonal [macro {u_diagonal_store*u_macro}]
    lassign [$diagonal getLocation] x y
    $diagonal setPlacementStatus PLACED
    $diagonal setLocation [expr {$x + 1}] $y
  }
  supply {
    # Drop the supply rules and open one supply pin of a bank
    clear_global_connect
    set bank [macro {*g_bank*2*u_macro}]
    foreach iterm [$bank getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
  }
  default { error "edit_layout: unknown edit $edit" }
}

write_db $build/3_pdn.odb
puts "edit_layout: $edit written to $build/3_pdn.odb"
