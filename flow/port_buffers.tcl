# ----------------------------------------------------------------------------
# port_buffers.tcl  Output port buffers placed on their pins
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set core   [$block getCoreArea]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# Each output gets a buffer of its own, placed just inside the core on its
# pin, so that the wire to the pin is short and the long wire from the
# register is the resizer's to buffer. A scan chain end drives its pin
# straight from the last flop, because the chains are stitched after the
# ports were buffered, so it gets a new buffer.
set moved 0
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 171 "output [$bterm getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]] && [llength [$net getITerms]] == 1} {
        set buffer [$driver getInst]
        incr moved
    } else {
        set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[$bterm getName]"]
        set inner [odb::dbNet_create $block "port_buffer_net_[$bterm getName]"]
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        incr added
    }

    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
utl::info FLW 172 "output port buffers: $moved moved onto their pins, $added added at chain ends"
