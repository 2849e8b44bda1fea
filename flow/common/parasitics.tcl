# Extracted parasitics of a routed block at one corner
# The extraction rules are nominal. A corner takes their capacitance times SCALE (the kit's spread, 1.12 at
# slow and 0.88 at fast) through the unit of the SPEF that the timer reads back. The layout is flat, so a
# slash belongs to the names, and the SPEF's divider is changed to keep the reader from taking it as a level.
proc read_extracted_parasitics {rules spef scale} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    set file [open $spef]
    set text [read $file]
    close $file
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
    regsub {\*DIVIDER /} $text {*DIVIDER |} text
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    read_spef $spef
}
