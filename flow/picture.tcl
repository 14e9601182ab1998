foreach lef $::env(ICE_LEFS) { read_lef $lef }
read_def $::env(ICE_DEF)
save_image -resolution 2.0 -display_option {Layers/* false} -display_option {Layers/Metal2 false} $::env(ICE_IMAGE)
