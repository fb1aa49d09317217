# Pin placement copied from a placed abstract

# A grade that drops into the place of an earlier layout on the chip takes that layout's signal pins
# shape for shape. The supply pins come from the power grid, which draws them the same way.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source $::env(PIN_SOURCE_DEF)
if { ![file readable $source] } {
  utl::error FLW 930 "No pin source $source."
}

# Read the signal pins of the source DEF: name, layer, shape and location
set stream [open $source r]
set in_pins 0
set pins {}
set name ""
while { [gets $stream line] >= 0 } {
  set line [string trim $line]
  if { [regexp {^PINS \d+ ;} $line] } {
    set in_pins 1
    continue
  }
  if { !$in_pins } {
    continue
  }
  if { $line eq "END PINS" } {
    break
  }
  if { [regexp {^- (\S+) \+ NET} $line -> pin_name] } {
    set name [string map {\\ ""} $pin_name]
    set special [expr { [string match "*+ SPECIAL*" $line] }]
    set layer ""
    set shape {}
  } elseif { [regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer_name x0 y0 x1 y1] } {
    set layer $layer_name
    set shape [list $x0 $y0 $x1 $y1]
  } elseif { [regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> status x y orient] } {
    if { !$special } {
      if { $orient ne "N" || $layer eq "" } {
        utl::error FLW 931 "Pin $name of $source is not a single shape in orientation N."
      }
      lappend pins [list $name $layer {*}$shape $x $y]
    }
  }
}
close $stream
if { !$in_pins || [llength $pins] == 0 } {
  utl::error FLW 932 "No signal pin found in $source."
}

# Give each port of the block the pin of the same name, fixed, since the flow's pin placement after
# the first global placement moves every pin that is only placed
set copied 0
foreach pin $pins {
  lassign $pin name layer_name x0 y0 x1 y1 x y
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 933 "Pin $name of $source is no port of the block."
  }
  set layer [$tech findLayer $layer_name]
  if { $layer eq "NULL" } {
    utl::error FLW 934 "Layer $layer_name of pin $name not found."
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]
  $bpin setPlacementStatus FIRM
  incr copied
}

# Every signal port must have a pin
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 935 "Port [$bterm getName] has no pin in $source."
  }
}
utl::info FLW 936 "Copied $copied pins from $source."
