# EXTRACTION
# Layer scales fitted on long wires (make extraction-fit with
# EXTRACTION_FIT_LENGTH=100) against sign-off's slow extraction of the
# release 1.0 layout. The release's scales, fitted over all nets, read the
# long Metal4 and Metal5 wires of the reset tree 5 to 10% heavy, and the
# shift mode's slow setup row read 34 ps low, beyond the 20 ps bar.
# The extraction context stays at no layers. With one layer above and below,
# long wires agree better with sign-off, but short nets and the reset tree's
# Metal5 wires read heavier, and the slow setup rows missed by more.
set layer_scales {
    Metal2 {1.004 1.083}
    Metal3 {1.006 1.075}
    Metal4 {1.004 1.135}
    Metal5 {1.004 1.055}
}                              ;# resistance and capacitance on the rules
