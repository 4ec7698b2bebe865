# Every clock cell's stage, for the clock calibration (calibrate.py): for each driver of a clock net,
# the early (FF) and late (SS) arrivals at its clock input and its output, and at the output that
# drives its input, one line a cell:
#   stage CELL MASTER IN_PIN  prev_min in_min out_min  prev_max in_max out_max
# (a stage fed from a port reads its own input as the previous output)
proc clock_stages {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set input ""
      foreach candidate {A CLK} {
        set it [$inst findITerm $candidate]
        if {$it ne "NULL" && [$it getNet] ne "NULL"} {
          set input $candidate
          break
        }
      }
      if {$input eq ""} continue
      set in_net [[$inst findITerm $input] getNet]
      set prev ""
      foreach other [$in_net getITerms] {
        if {[$other isOutputSignal]} {
          set prev [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
      set in_pin [get_pins $name/$input]
      # a stage fed from the clock port has no wire of its own here
      if {$prev eq ""} {
        set prev $in_pin
      }
      set out_pin [get_pins $name/[[$iterm getMTerm] getName]]
      set values {}
      foreach kind {min max} {
        foreach pin [list $prev $in_pin $out_pin] {
          set a [get_property $pin arrival_${kind}_rise]
          lappend values [expr {$a eq "" ? "nan" : $a}]
        }
      }
      puts "stage $name [[$inst getMaster] getName] $input [join $values { }]"
    }
  }
}
