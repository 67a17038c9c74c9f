# no bump pads
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {([$wire isVia] && [$wire getBlockVia] ne "NULL" && [[$wire getBlockVia] getName] eq "bump_v9")
          || (![$wire isVia] && [[$wire getTechLayer] getName] eq "Pad")} {
        odb::dbSBox_destroy $wire
      }
    }
  }
}
# sign-off's feed points, squares of the strap width on M9
set channel [open $::env(IR_OUT)/power_sources.toml]
set text [read $channel]
close $channel
set pads {}
foreach net_name {VDD VSS} {
  regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> list
  foreach {- x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $list] {
    lappend pads [list $net_name $x $y 0.48]
  }
}
