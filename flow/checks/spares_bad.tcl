# Bad copy of a partition layout for the spare check: one island removed, or one spare output loaded

foreach name {BAD_CASE BAD_ISLAND BAD_DEF BAD_OUT LEFS} {
    if {![info exists ::env($name)]} {
        puts "SPARES BAD COPY FAILED: $name is not set"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(BAD_DEF)
set block [ord::get_db_block]
set island $::env(BAD_ISLAND)

set cells [lmap inst [$block getInsts] { if {![string match spare_${island}_* [$inst getName]]} continue; set inst }]
if {[llength $cells] != 17} {
    puts "SPARES BAD COPY FAILED: island $island has [llength $cells] cells, not 17"
    exit 1
}

switch $::env(BAD_CASE) {
    island {
        foreach inst $cells {
            odb::dbInst_destroy $inst
        }
        puts "removed the 17 cells of island $island"
    }
    output {
        # The nearest input of a cell outside the islands moves onto the NAND's open output
        set gate [$block findInst spare_${island}_nand0]
        lassign [$gate getLocation] x y
        set victim NULL
        set nearest Inf
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE"} continue
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance >= $nearest} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                    set victim $iterm
                    set nearest $distance
                    break
                }
            }
        }
        if {$victim eq "NULL"} {
            puts "SPARES BAD COPY FAILED: no cell input near spare_${island}_nand0"
            exit 1
        }
        $victim disconnect
        set net [odb::dbNet_create $block spare_${island}_nand0_loaded]
        [$gate findITerm Y] connect $net
        $victim connect $net
        puts "spare_${island}_nand0/Y now drives [[$victim getInst] getName]/[[$victim getMTerm] getName]"
    }
    default {
        puts "SPARES BAD COPY FAILED: no case $::env(BAD_CASE)"
        exit 1
    }
}
write_def $::env(BAD_OUT)
