# Scan database helpers

proc set_scan_property {inst name value} {
  set property [odb::dbStringProperty_find $inst $name]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $inst $name $value
  } else {
    $property setValue $value
  }
}

proc scan_property {inst name} {
  set property [odb::dbStringProperty_find $inst $name]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a cell that drives nothing, and then the cells that only fed it.
proc remove_if_unused {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_if_unused [[lindex [$net getITerms] 0] getInst]
    }
  }
}
