# Routing tracks on the cells' grid
# The cells' pins lie on 0.48 um in x and 0.42 um in y, while the platform gives each layer one pitch both
# ways, so that many pins fall between tracks and the router spends its time on pin access.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
