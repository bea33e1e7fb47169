# ---------------------------------------------------------------------------
# tree.tcl : clock tree construction shared by both levels
# ---------------------------------------------------------------------------

# ===========================================================================
# Tree
# ===========================================================================
# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer
# drives more than 8 sinks. TREE_OPTIONS carries the layout tool's own skew
# bound, which keeps the builder from spending skew on timing that the port
# budgets and the top's balance cannot take.
proc build_clock_tree {args} {
    set tree_options $args
    if {[info exists ::env(TREE_OPTIONS)]} {
        lappend tree_options {*}$::env(TREE_OPTIONS)
    }
    clock_tree_synthesis -root_buf sg13g2_buf_16 \
        -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        -sink_clustering_size 8 {*}$tree_options
    buffer_bare_gates
}

# A clock gate with a handful of registers can be left without a buffer,
# which sign-off counts as no tree. Each such gate gets one leaf buffer.
proc buffer_bare_gates {} {
    set bare 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set net [[$inst findITerm GCLK] getNet]
        set registers [lmap iterm [$net getITerms] {
            expr {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
        }]
        if {![llength $registers]} continue
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
            -buffer_name [$inst getName]_leaf -net_name [$inst getName]_leaf
        incr bare
    }
    puts "tree: $bare clock gates given a leaf buffer"
}

# ===========================================================================
# Root delay
# ===========================================================================
# A chain of inverters between a clock root and its tree delays the whole
# tree by the same amount. The inverters, named in the order they follow the
# root, come in pairs, so that each pair's rise and fall delays cancel or,
# with unlike cells, shift the duty cycle on purpose.
proc delay_clock_root {driver_pin cells prefix} {
    if {[llength $cells] % 2} {
        error "an odd number of inverters would invert the clock"
    }
    set block [ord::get_db_block]
    set driver [$block findITerm $driver_pin]
    set root [$driver getNet]
    set loads [lmap iterm [$root getITerms] { expr {$iterm eq $driver ? [continue] : $iterm} }]
    set location [[$driver getInst] getLocation]
    set net $root
    set stage 0
    foreach cell $cells {
        incr stage
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$stage]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net_$stage]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts "tree: $stage inverters after $driver_pin"
    return $net
}

# Buffers in front of a few clock pins delay them alone, each buffer taking
# over the pins from the one before.
proc delay_clock_pins {pins cell count prefix} {
    for {set stage 1} {$stage <= $count} {incr stage} {
        insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
            -buffer_name ${prefix}_$stage -net_name ${prefix}_net_$stage
    }
    puts "tree: $count buffers of $cell before $pins"
}
