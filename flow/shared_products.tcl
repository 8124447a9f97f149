# Rajah-FHA shared register products
#
# Synthesis can fold a register term into every bit of a multiplexer: an
# AND-OR gate of each bit then takes the same product of the register and
# one other signal, and the register drives one load for each bit (R25:
# u_reference.u_store.clearing, 36 loads through buffers, from ABC's folding
# of !clearing with each bank's read select into 22 address gates).
# Where at least three AND-OR gates of a datapath register over the limit
# take the product of the register (through buffers, at one polarity) and
# the same other signal, one AND2 gate forms the product once and each of
# those gates becomes the AND-OR gate with one product fewer, which takes
# the AND2 at its single input. No function changes: each gate's output is
# the same function of the same signals. Only these loads are rewritten; a
# register over the limit with no such group is reported and left to the
# own fan-out check.
#
# The place stage calls take_out_shared_products on the global placement,
# before any repair; flow/eco_fanout.tcl calls it on a routed database.
# Needs setup.tcl, scan.tcl (driver_of) and clone.tcl.

# Settings
# The limit is the specification's datapath register fan-out, counted as
# the own check counts it: through buffers and inverters, the scan input
# included.
set shared_product_limit 24
set shared_product_group 3
set shared_product_and AND2x4_ASAP7_75t_SL
# AND-OR gates with two products, the gate with one product fewer, and the
# pins that carry over: {old pin of the kept product} -> A1 A2, C -> C
set shared_product_rewrites {
    AO221x1 {AO211x2 {A1 A2 B1 B2} {B} {C}}
    AOI221x1 {AOI211x1 {A1 A2 B1 B2} {B} {C}}
    AO22x1 {AO21x1 {A1 A2 B1 B2} {B} {}}
    AO22x2 {AO21x2 {A1 A2 B1 B2} {B} {}}
    AOI22x1 {AOI21x1 {A1 A2 B1 B2} {B} {}}
}

proc shared_product_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "shared products: no master $name" }
    return $master
}

# The net that a net buffers, followed up through buffers (not inverters)
proc shared_product_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} break
        set net $input
    }
    return $net
}

# Groups of a register's AND-OR loads that share the product's other signal
# Each group is keyed by the register's polarity and the other signal's
# root net, and lists {gate, register pin, other pin} for each load.
proc shared_product_groups {inst} {
    global shared_product_rewrites
    set loads {}
    set tree {}
    clone_walk [[$inst findITerm QN] getNet] 0 0 loads tree
    set groups {}
    set seen {}
    foreach load $loads {
        lassign $load kind iterm polarity
        if {$kind ne "pin"} continue
        set gate [$iterm getInst]
        if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> base flavour]
                || ![dict exists $shared_product_rewrites $base]} continue
        # A gate is rewritten once, for its first product with the register
        if {[dict exists $seen [$gate getName]]} continue
        set pin [[$iterm getMTerm] getName]
        set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
        if {![dict exists $pairs $pin]} continue
        set other [$gate findITerm [dict get $pairs $pin]]
        set other_net [$other getNet]
        if {$other_net eq "NULL"} continue
        set root [shared_product_root $other_net]
        # A gate with the register on both inputs of the product is left alone
        if {[shared_product_root [$iterm getNet]] eq $root} continue
        dict set seen [$gate getName] 1
        dict lappend groups [list $polarity [$root getName]] [list $gate $iterm $other $root]
    }
    return $groups
}

# Rewrite one group, and return the names of the nets whose pins changed
proc shared_product_rewrite {register group number} {
    global shared_product_rewrites shared_product_and
    set block [ord::get_db_block]
    set touched {}

    # The product, at the register's side of the first gate and the other signal's root
    lassign [lindex $group 0] first_gate first_pin first_other root
    set register_net [shared_product_root [$first_pin getNet]]
    set name "shared_product_${number}"
    set and [odb::dbInst_create $block [shared_product_master $shared_product_and] $name]
    set product [clone_new_net "shared_product_net_${number}"]
    [$and findITerm A] connect $register_net
    [$and findITerm B] connect $root
    [$and findITerm Y] connect $product
    lappend touched [$register_net getName] [$root getName] [$product getName]

    # Each gate becomes the gate with one product fewer, in place
    set xs {}
    set ys {}
    foreach member $group {
        lassign $member gate pin other
        set gate_name [$gate getName]
        regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> base flavour
        lassign [dict get $shared_product_rewrites $base] new_base product_pins single_pin carried_pins
        set product_names [list [[$pin getMTerm] getName] [[$other getMTerm] getName]]
        set kept {}
        foreach product_pin $product_pins {
            if {$product_pin ni $product_names} { lappend kept $product_pin }
        }
        set connections {}
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            dict set connections [[$iterm getMTerm] getName] $net
            lappend touched [$net getName]
        }
        lassign [$gate getLocation] x y
        set orient [$gate getOrient]
        odb::dbInst_destroy $gate
        set new [odb::dbInst_create $block [shared_product_master "${new_base}_ASAP7_75t_$flavour"] $gate_name]
        [$new findITerm A1] connect [dict get $connections [lindex $kept 0]]
        [$new findITerm A2] connect [dict get $connections [lindex $kept 1]]
        [$new findITerm $single_pin] connect $product
        foreach carried $carried_pins {
            [$new findITerm $carried] connect [dict get $connections $carried]
        }
        [$new findITerm Y] connect [dict get $connections Y]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        lappend xs $x
        lappend ys $y
        puts "shared products: $gate_name $base -> $new_base, product on $single_pin"
    }

    # Put the AND2 among its gates
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $and setLocation $x $y
    $and setPlacementStatus PLACED
    puts "shared products: $name = [$register_net getName] & [$root getName], [llength $group] gates"
    return $touched
}

# Take down buffers of a register's tree that no longer drive anything
proc shared_product_prune {inst} {
    set touched {}
    for {set pass 0} {$pass < 16} {incr pass} {
        set loads {}
        set tree {}
        clone_walk [[$inst findITerm QN] getNet] 0 0 loads tree
        set removed 0
        foreach cell $tree {
            set output [[$cell getFirstOutput] getNet]
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} { lappend touched [[$iterm getNet] getName] }
            }
            puts "shared products: buffer [$cell getName] drives nothing, removed"
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            incr removed
        }
        if {!$removed} break
    }
    return $touched
}

# Rewrite every group of the datapath registers over the limit
# New and rewritten gates are PLACED at their old places (the AND2 among
# its gates), for the caller to legalise. Returns the number of products
# taken out, the names of the nets whose pins changed and the registers
# that were over the limit.
proc take_out_shared_products {} {
    global shared_product_limit shared_product_group
    set block [ord::get_db_block]
    set over {}
    foreach inst [$block getInsts] {
        if {[clone_is_datapath $inst] && [clone_fanout $inst] > $shared_product_limit} {
            lappend over $inst
        }
    }
    puts "shared products: [llength $over] datapath registers over $shared_product_limit loads"
    set touched {}
    set rewritten 0
    foreach inst $over {
        set before [clone_fanout $inst]
        dict for {key group} [shared_product_groups $inst] {
            if {[llength $group] < $shared_product_group} continue
            incr rewritten
            lappend touched {*}[shared_product_rewrite $inst $group $rewritten]
        }
        lappend touched {*}[shared_product_prune $inst]
        puts "shared products: [$inst getName] $before -> [clone_fanout $inst] loads"
    }
    puts "shared products: $rewritten shared products taken out"
    return [list $rewritten [lsort -unique $touched] $over]
}
