# Picture of a placed or routed level
#
# Run by openroad with IMAGE_DEF, IMAGE_DIR and KIT_LEFS in the
# environment, under QT_QPA_PLATFORM=offscreen. save_image needs a
# resolution here, or it fails to write the file.

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
file mkdir $::env(IMAGE_DIR)
set name [file rootname [file tail $::env(IMAGE_DEF)]]

# Supply straps hidden, so that the cells show
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_DIR)/$name.png
if {![file exists $::env(IMAGE_DIR)/$name.png]} {
    puts "no picture written"
    exit 1
}
