set top $::env(CHECK_TOP)
set platform $::env(PLATFORM_DIR)

# ROUTED BLOCK
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] { dict set ports [$bterm getName] [$bterm getSigType] }

# ABSTRACT
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "FAIL: $::env(CHECK_LEF) has no macro $top" }
set pins {}
set shapeless {}
foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [$mterm getSigType]
    if {![llength [$mterm getMPins]]} { lappend shapeless [$mterm getName] }
}
set obstruction_layers {}
foreach box [$master getObstructions] { dict incr obstruction_layers [[$box getTechLayer] getName] }

set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
set clock_ok [dict exists $pins $::env(CHECK_CLOCK)]

set dbu [$block getDbUnitsPerMicron]
set verdict [expr {$size_ok && $clock_ok && ![llength $missing] && ![llength $extra] && ![llength $shapeless] \
    && [dict size $obstruction_layers] > 0 ? "PASS" : "FAIL"}]
puts [format "HANDOFF-LEF: %s %s %.2f x %.2f um, %d of %d ports, %d extra pins, %d without shapes, clock pin %s %s, obstructions on %s" \
    $verdict $top [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [expr {[dict size $ports] - [llength $missing]}] [dict size $ports] [llength $extra] [llength $shapeless] \
    $::env(CHECK_CLOCK) [expr {$clock_ok ? "present" : "missing"}] [join [lsort [dict keys $obstruction_layers]] ,]]
if {!$size_ok} { puts "size: die [$die dx] x [$die dy] dbu" }
if {[llength $missing]} { puts "missing: [lrange $missing 0 19]" }
if {[llength $extra]} { puts "extra: [lrange $extra 0 19]" }
if {$verdict ne "PASS"} { exit 1 }
