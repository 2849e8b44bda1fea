# Wire estimates of the router for placement and global routing (the flow's LAYER_PARASITICS_FILE)
# The estimates forecast extraction from the extraction rules that sign-off extracts with, and the vias take the
# technology LEF's resistance. With the platform's layer values alone, the estimated wires of the routed
# cluster had about twice the resistance of the extracted ones, and a capacitance 4 to 42 % low depending on
# the net's size. The rules are nominal for every corner: what the slow corner's 12 % more capacitance costs is
# the repair's setup margin (SETUP_SLACK_MARGIN in each level's settings).
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
