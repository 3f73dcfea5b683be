# ============================================================================
# lose_reset.tcl : takes the asynchronous reset off one register
# ============================================================================
# Arguments: the module, then the register as its flattened name. The
# register keeps its clocked update and loses only its reset.

set module   [lindex $argv 0]
set register [lindex $argv 1]

yosys cd $module
yosys select -set target w:$register %ci1 t:\$adff t:\$aldff %u %i
yosys select -assert-count 1 @target

# The SystemVerilog reader gives an asynchronous load, the Verilog one a reset
set loads [lindex [yosys tee -q -s result.string select -count @target t:\$aldff %i] 0]
if {$loads == 1} {
    set port ALOAD
} else {
    set port ARST
}
yosys select -assert-count 1 @target r:${port}_POLARITY=0 %i

set cell [lindex [split [string trim [yosys tee -q -s result.string select -list @target]] "/"] end]
yosys log "Reset of $register taken off: $port of cell $cell tied high"
yosys connect -port $cell $port 1'b1
yosys cd ..
