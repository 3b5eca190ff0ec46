# Bad copy of the metal-only stage: it moves one cell

# Move a free spare by one site onto the fill cell beside it, where only the rails meet, and
# route its nets again. The frozen check must fail on this layout (metal-bad-move: moved one cell).
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_at [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set fill_at "[$box xMin] [$box yMin]" $inst
  }
}
set moved NULL
foreach inst [concat {*}[dict values $free]] {
  set box [$inst getBBox]
  if {[dict exists $fill_at "[$box xMax] [$box yMin]"]} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  error "no free spare has a fill cell on its right"
}
lassign [$moved getLocation] x y
$moved setDoNotTouch 0
$moved setLocation [expr {$x + $site}] $y
$moved setDoNotTouch 1
foreach iterm [$moved getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
    dict set touched [[$iterm getNet] getName] 1
  }
}
stage_log "bad copy: [$moved getName] moved by one site"
