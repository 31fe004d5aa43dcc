# Clock tree preparation

# Detach the memory clock pins
# The tree builder would give the ten memories a macro tree of their own, clocked well before the registers
# that they talk to. They join the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts_pre: [llength $::macro_clock_pins] memory clock pins detached"
