# Layout picture of a DEF for the documents
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNG)
