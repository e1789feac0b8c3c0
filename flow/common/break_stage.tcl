# ============================================================================
# break_stage.tcl -- damaged copies of a stage for the flow checks' tests
# ============================================================================
# BREAK_KIND supply: one cell's VDD pin leaves its net.
# BREAK_KIND macro:  an SRAM macro stands across the core's edge.
source $::env(FLOW_COMMON)/util.tcl

load_kit
read_db $::env(BREAK_IN)
if {$::env(BREAK_KIND) eq "macro"} { read_lef $::env(BREAK_MACRO_LEF) }
set block [ord::get_db_block]

switch $::env(BREAK_KIND) {
    supply {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            [$inst findITerm VDD] disconnect
            puts "break_stage: [$inst getName] VDD disconnected"
            break
        }
    }
    macro {
        set master [[ord::get_db] findMaster $::env(BREAK_MACRO)]
        set macro [odb::dbInst_create $block $master broken_macro]
        set core [$block getCoreArea]
        $macro setLocation [expr {[$core xMax] - [$master getWidth] / 2}] [$core yMin]
        $macro setPlacementStatus PLACED
        puts "break_stage: [$master getName] placed across the core's east edge"
    }
    default { error "break_stage: unknown BREAK_KIND $::env(BREAK_KIND)" }
}
write_db $::env(BREAK_OUT)
