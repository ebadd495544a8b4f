# Antenna diodes at the pins of hardened blocks

# Put a diode beside each input of the blocks and beside each gate that they drive
# The blocks' views carry no antenna values, so the router can't see what their pins add to a net.
proc flow::block_diodes {masters diode} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    set pin [lindex [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }] 0]
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend places $net [$iterm getBBox]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    lappend places $net [[$load getInst] getBBox]
                }
            }
        }
    }
    set count 0
    foreach {net box} $places {
        set cell [odb::dbInst_create $block $master "antenna_[$net getName]_$count"]
        [$cell findITerm $pin] connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        incr count
    }
    flow::step "antenna: $count diodes beside the pins of [join $masters {, }]"
}
