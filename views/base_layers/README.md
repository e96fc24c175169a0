# Base-layer digest

Written by `scripts/base_digest.sh` (`make digest`) from the routed database and GDS of the release that this folder
belongs to: `instances.txt.gz` lists every instance with fill and taps (name, master, place, orientation, status,
sorted), `layers.txt` gives a digest of each GDS layer's flattened and merged geometry, and `digest.txt` sums both.
`make signoff` compares every build with it by `scripts/base_compare.sh`, and a metal-only change compares its
layout with it, metal and via layers allowed.
