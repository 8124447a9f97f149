# Rajah-FHA netlist and scan chains for simulation

# Report any Tcl error as a failure
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL write_netlist: $message"
        exit 1
    }
    puts "FAIL write_netlist: ended without a verdict"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
foreach name {NETLIST_DB NETLIST_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL write_netlist: $name is not set"
        exit 1
    }
}
set database [file normalize $::env(NETLIST_DB)]
set out_dir [file normalize $::env(NETLIST_DIR)]
source $project_dir/flow/scan.tcl

proc stop {message} {
    puts "FAIL write_netlist: $message"
    exit 1
}

# Read the database
puts "write_netlist: reading $database"
if {![file exists $database]} { stop "$database not found" }
if {[catch {read_db $database} message]} { stop "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { stop "$database holds no block" }
file mkdir $out_dir

# Write the netlist without physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v
puts "write_netlist: [llength [$block getInsts]] instances written to $out_dir/netlist.v"

# Write an empty module for each macro
# No chain passes through a macro, so its outputs stay undriven.
set stubs [open $out_dir/macros.v w]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set macros [$master getName] $master }
}
dict for {name master} $macros {
    set ports {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set index ""
        regexp {^(.*)\[([0-9]+)\]$} $pin -> pin index
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {![dict exists $ports $pin]} { dict set ports $pin [list $direction {}] }
        if {$index ne ""} { dict set ports $pin [list $direction [concat [lindex [dict get $ports $pin] 1] $index]] }
    }
    set lines {}
    dict for {pin entry} $ports {
        lassign $entry direction indices
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend lines "    $direction $range$pin"
    }
    puts $stubs "module $name (\n[join $lines ",\n"]\n);\nendmodule\n"
}
close $stubs
puts "write_netlist: [dict size $macros] macro masters left empty"

# Trace each chain back from its scan_out port
# Each scan flop inverts through QN, and so does any inverter on the way.
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ni {NULL ""}} { incr chain_count }
if {$chain_count == 0} { stop "no scan_out port in $database" }
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set step_limit [llength [$block getInsts]]
set chained {}
set places {}
set table [open $out_dir/chains.txt w]
puts $table "chain length inversions domain"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set domains {}
    set reached ""
    set chain_flops {}
    for {set step 0} {$step < $step_limit} {incr step} {
        if {$net eq "NULL" || $net eq ""} { stop "chain $chain is open after $length flops" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set reached [$bterm getName] }
        }
        if {$reached ne ""} break
        set driver [driver_of $net]
        if {$driver eq ""} { stop "chain $chain: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {[dict exists $chained $inst]} { stop "[$inst getName] is on chains [dict get $chained $inst] and $chain" }
            dict set chained $inst $chain
            lappend chain_flops $inst $inversions
            incr length
            incr inversions
            set root [clock_root [$inst findITerm CLK]]
            if {$root eq ""} { stop "no clock port reaches [$inst getName] on chain $chain" }
            dict set domains $root 1
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            stop "chain $chain passes through [$inst getName] ($master)"
        }
    }
    if {$reached ne "scan_in\[$chain\]"} { stop "chain $chain ends at [expr {$reached eq "" ? "no port" : $reached}]" }
    if {$length == 0} { stop "chain $chain holds no flop" }
    if {[dict size $domains] != 1} { stop "chain $chain is clocked from [join [dict keys $domains] { and }]" }
    puts $table "$chain $length $inversions [dict keys $domains]"

    # Place each flop by its distance from scan_in and the inversions before its output
    set from_out 0
    foreach {inst after} $chain_flops {
        dict set places $inst [list $chain [expr {$length - $from_out}] [expr {$inversions - $after}]]
        incr from_out
    }
    puts "write_netlist: chain $chain: $length flops, $inversions inversions, [dict keys $domains]"
}
close $table

# Check that every scan flop is on a chain
set unchained [expr {$scan_flops - [dict size $chained]}]
puts "FIGURE scan_flops $scan_flops"
puts "FIGURE scan_flops_unchained $unchained"
if {$unchained > 0} { stop "$unchained of $scan_flops scan flops are on no chain" }

# Trace each pass-through output back to its flop
# The scan flush checks these ports against the chain data during shift.
set pass_table [open $out_dir/pass.txt w]
puts $pass_table "port chain position inversions"
set pass_bits 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match pass_out_* $port]} continue
    set net [$bterm getNet]
    set inversions 0
    set flop ""
    for {set step 0} {$step < $step_limit && $flop eq ""} {incr step} {
        if {$net eq "NULL" || $net eq ""} { stop "$port is not driven" }
        set driver [driver_of $net]
        if {$driver eq ""} { stop "$port: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            set flop $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            stop "$port is driven through [$inst getName] ($master)"
        }
    }
    if {$flop eq ""} { stop "$port reaches no flop" }
    if {![dict exists $places $flop]} { stop "$port comes from [$flop getName], which is on no chain" }
    lassign [dict get $places $flop] chain position before
    puts $pass_table "$port $chain $position [expr {$before + $inversions}]"
    incr pass_bits
}
close $pass_table
puts "FIGURE pass_out_bits $pass_bits"
if {$pass_bits == 0} { stop "no pass_out port in $database" }

puts "PASS write_netlist: $chain_count chains hold all $scan_flops scan flops"
exit 0
