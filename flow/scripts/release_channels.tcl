# Soft channel blockages for legalization

# The detailed placer treats a partial blockage as a full one and would empty
# the pin channels, taps included. Global placement has already kept its
# density there, so from here on the blockages only guide, and the legalizer,
# repair and hold buffers may use the channels.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
