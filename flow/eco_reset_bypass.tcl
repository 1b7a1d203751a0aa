# Reset bypass from both pins

# In each synchronizer the bypass multiplexer is the AO21 behind stage2's output gate (A1 the bypass, A2 test mode,
# B the gated stage2). Its bypass input moves from the domain's own pin to the AND of both pins that clears the
# first two stages.
foreach sync {u_core_reset_sync u_fabric_reset_sync} {
    set own [eco_net_of [eco_inst $sync.stage1_reg] RESETN]
    set either [eco_net_of [eco_inst $sync.other1_reg] RESETN]

    # find the multiplexer
    set bypass ""
    foreach gate_pin [[eco_net_of [eco_inst $sync.stage2_reg] QN] getITerms] {
        if {![$gate_pin isInputSignal]} continue
        set gate [$gate_pin getInst]
        if {![string match NOR2* [[$gate getMaster] getName]]} continue
        foreach pin [[eco_net_of $gate Y] getITerms] {
            set inst [$pin getInst]
            if {[string match AO21* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "B"} {
                set bypass $inst
            }
        }
    }
    if {$bypass eq ""} {
        error "ECO: no bypass multiplexer behind $sync.stage2_reg"
    }
    if {[eco_net_of $bypass A1] ne $own} {
        error "ECO: [$bypass getName]/A1 is not on $sync's own reset pin ([[eco_net_of $bypass A1] getName])"
    }

    eco_connect $bypass A1 $either
    puts "ECO $sync: [$bypass getName]/A1 moved from [$own getName] to [$either getName]"
}
