# Clock wires on M5, whose resistance is well below the platform's estimate
set_wire_rc -clock -layer M5

# The tree builder stops on a dont_touch flop, so the spare flops are free while
# it runs. Their clock pins are tied, so it leaves them alone.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
    }
}
