# Hold repair of the ends that miss the margin only (laypnr's own option). Padded as well, ends that
# already met it came out 18 to 50 ps over it, and their port buffers were resized into hold cells.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
