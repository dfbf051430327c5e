include = "signoff/cbfc_top.limits.toml"
design = "designs/cbfc_top.json"

# the flat top with its four partitions takes several times a block's tool time-outs
patience = 3

# the routed stage signed off: 5_final, or 6_eco after the hold ECO
[vars]
final = "6_eco"

[files]
synth = "build/cbfc_top/synth.v"
def = "build/cbfc_top/$final.def"
gds = "build/cbfc_top/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbfc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbfc_top_shift.sdc"]

[[macro]]
name = "cbfc_link_group"
lef = "build/cbfc_link_group/views/cbfc_link_group.lef"
gds = "build/cbfc_link_group/5_final.gds"
lib = { slow = "build/cbfc_link_group/views/cbfc_link_group_slow.lib", typical = "build/cbfc_link_group/views/cbfc_link_group_typical.lib", fast = "build/cbfc_link_group/views/cbfc_link_group_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low or passes the partitions' through"

# bumps are 16 um pads on a 50 um grid for each rail, with VSS offset by half a pitch both ways;
# each bump feeds the M9 straps of its net under its pad, over the pad's whole length
# the two lists are written by scripts/bump_sources.py from the top's DEF
[power]
sources.VDD = [
  ["M9", 23.544, 17.800], ["M9", 23.544, 19.400], ["M9", 23.544, 21.000], ["M9", 23.544, 22.600], ["M9", 23.544, 24.200], ["M9", 23.544, 25.800], ["M9", 23.544, 27.400], ["M9", 23.544, 29.000], ["M9", 23.544, 30.600], ["M9", 23.544, 32.200],
  ["M9", 75.384, 17.800], ["M9", 75.384, 19.400], ["M9", 75.384, 21.000], ["M9", 75.384, 22.600], ["M9", 75.384, 24.200], ["M9", 75.384, 25.800], ["M9", 75.384, 27.400], ["M9", 75.384, 29.000], ["M9", 75.384, 30.600], ["M9", 75.384, 32.200],
  ["M9", 127.224, 17.800], ["M9", 127.224, 19.400], ["M9", 127.224, 21.000], ["M9", 127.224, 22.600], ["M9", 127.224, 24.200], ["M9", 127.224, 25.800], ["M9", 127.224, 27.400], ["M9", 127.224, 29.000], ["M9", 127.224, 30.600], ["M9", 127.224, 32.200],
  ["M9", 179.064, 17.800], ["M9", 179.064, 19.400], ["M9", 179.064, 21.000], ["M9", 179.064, 22.600], ["M9", 179.064, 24.200], ["M9", 179.064, 25.800], ["M9", 179.064, 27.400], ["M9", 179.064, 29.000], ["M9", 179.064, 30.600], ["M9", 179.064, 32.200],
  ["M9", 217.944, 17.800], ["M9", 217.944, 19.400], ["M9", 217.944, 21.000], ["M9", 217.944, 22.600], ["M9", 217.944, 24.200], ["M9", 217.944, 25.800], ["M9", 217.944, 27.400], ["M9", 217.944, 29.000], ["M9", 217.944, 30.600], ["M9", 217.944, 32.200],
  ["M9", 230.904, 17.800], ["M9", 230.904, 19.400], ["M9", 230.904, 21.000], ["M9", 230.904, 22.600], ["M9", 230.904, 24.200], ["M9", 230.904, 25.800], ["M9", 230.904, 27.400], ["M9", 230.904, 29.000], ["M9", 230.904, 30.600], ["M9", 230.904, 32.200],
  ["M9", 269.784, 17.800], ["M9", 269.784, 19.400], ["M9", 269.784, 21.000], ["M9", 269.784, 22.600], ["M9", 269.784, 24.200], ["M9", 269.784, 25.800], ["M9", 269.784, 27.400], ["M9", 269.784, 29.000], ["M9", 269.784, 30.600], ["M9", 269.784, 32.200],
  ["M9", 282.744, 17.800], ["M9", 282.744, 19.400], ["M9", 282.744, 21.000], ["M9", 282.744, 22.600], ["M9", 282.744, 24.200], ["M9", 282.744, 25.800], ["M9", 282.744, 27.400], ["M9", 282.744, 29.000], ["M9", 282.744, 30.600], ["M9", 282.744, 32.200],
  ["M9", 321.624, 17.800], ["M9", 321.624, 19.400], ["M9", 321.624, 21.000], ["M9", 321.624, 22.600], ["M9", 321.624, 24.200], ["M9", 321.624, 25.800], ["M9", 321.624, 27.400], ["M9", 321.624, 29.000], ["M9", 321.624, 30.600], ["M9", 321.624, 32.200],
  ["M9", 373.464, 17.800], ["M9", 373.464, 19.400], ["M9", 373.464, 21.000], ["M9", 373.464, 22.600], ["M9", 373.464, 24.200], ["M9", 373.464, 25.800], ["M9", 373.464, 27.400], ["M9", 373.464, 29.000], ["M9", 373.464, 30.600], ["M9", 373.464, 32.200],
  ["M9", 425.304, 17.800], ["M9", 425.304, 19.400], ["M9", 425.304, 21.000], ["M9", 425.304, 22.600], ["M9", 425.304, 24.200], ["M9", 425.304, 25.800], ["M9", 425.304, 27.400], ["M9", 425.304, 29.000], ["M9", 425.304, 30.600], ["M9", 425.304, 32.200],
  ["M9", 23.544, 67.800], ["M9", 23.544, 69.400], ["M9", 23.544, 71.000], ["M9", 23.544, 72.600], ["M9", 23.544, 74.200], ["M9", 23.544, 75.800], ["M9", 23.544, 77.400], ["M9", 23.544, 79.000], ["M9", 23.544, 80.600], ["M9", 23.544, 82.200],
  ["M9", 75.384, 67.800], ["M9", 75.384, 69.400], ["M9", 75.384, 71.000], ["M9", 75.384, 72.600], ["M9", 75.384, 74.200], ["M9", 75.384, 75.800], ["M9", 75.384, 77.400], ["M9", 75.384, 79.000], ["M9", 75.384, 80.600], ["M9", 75.384, 82.200],
  ["M9", 127.224, 67.800], ["M9", 127.224, 69.400], ["M9", 127.224, 71.000], ["M9", 127.224, 72.600], ["M9", 127.224, 74.200], ["M9", 127.224, 75.800], ["M9", 127.224, 77.400], ["M9", 127.224, 79.000], ["M9", 127.224, 80.600], ["M9", 127.224, 82.200],
  ["M9", 179.064, 67.800], ["M9", 179.064, 69.400], ["M9", 179.064, 71.000], ["M9", 179.064, 72.600], ["M9", 179.064, 74.200], ["M9", 179.064, 75.800], ["M9", 179.064, 77.400], ["M9", 179.064, 79.000], ["M9", 179.064, 80.600], ["M9", 179.064, 82.200],
  ["M9", 217.944, 67.800], ["M9", 217.944, 69.400], ["M9", 217.944, 71.000], ["M9", 217.944, 72.600], ["M9", 217.944, 74.200], ["M9", 217.944, 75.800], ["M9", 217.944, 77.400], ["M9", 217.944, 79.000], ["M9", 217.944, 80.600], ["M9", 217.944, 82.200],
  ["M9", 230.904, 67.800], ["M9", 230.904, 69.400], ["M9", 230.904, 71.000], ["M9", 230.904, 72.600], ["M9", 230.904, 74.200], ["M9", 230.904, 75.800], ["M9", 230.904, 77.400], ["M9", 230.904, 79.000], ["M9", 230.904, 80.600], ["M9", 230.904, 82.200],
  ["M9", 269.784, 67.800], ["M9", 269.784, 69.400], ["M9", 269.784, 71.000], ["M9", 269.784, 72.600], ["M9", 269.784, 74.200], ["M9", 269.784, 75.800], ["M9", 269.784, 77.400], ["M9", 269.784, 79.000], ["M9", 269.784, 80.600], ["M9", 269.784, 82.200],
  ["M9", 282.744, 67.800], ["M9", 282.744, 69.400], ["M9", 282.744, 71.000], ["M9", 282.744, 72.600], ["M9", 282.744, 74.200], ["M9", 282.744, 75.800], ["M9", 282.744, 77.400], ["M9", 282.744, 79.000], ["M9", 282.744, 80.600], ["M9", 282.744, 82.200],
  ["M9", 321.624, 67.800], ["M9", 321.624, 69.400], ["M9", 321.624, 71.000], ["M9", 321.624, 72.600], ["M9", 321.624, 74.200], ["M9", 321.624, 75.800], ["M9", 321.624, 77.400], ["M9", 321.624, 79.000], ["M9", 321.624, 80.600], ["M9", 321.624, 82.200],
  ["M9", 373.464, 67.800], ["M9", 373.464, 69.400], ["M9", 373.464, 71.000], ["M9", 373.464, 72.600], ["M9", 373.464, 74.200], ["M9", 373.464, 75.800], ["M9", 373.464, 77.400], ["M9", 373.464, 79.000], ["M9", 373.464, 80.600], ["M9", 373.464, 82.200],
  ["M9", 425.304, 67.800], ["M9", 425.304, 69.400], ["M9", 425.304, 71.000], ["M9", 425.304, 72.600], ["M9", 425.304, 74.200], ["M9", 425.304, 75.800], ["M9", 425.304, 77.400], ["M9", 425.304, 79.000], ["M9", 425.304, 80.600], ["M9", 425.304, 82.200],
  ["M9", 23.544, 117.800], ["M9", 23.544, 119.400], ["M9", 23.544, 121.000], ["M9", 23.544, 122.600], ["M9", 23.544, 124.200], ["M9", 23.544, 125.800], ["M9", 23.544, 127.400], ["M9", 23.544, 129.000], ["M9", 23.544, 130.600], ["M9", 23.544, 132.200],
  ["M9", 75.384, 117.800], ["M9", 75.384, 119.400], ["M9", 75.384, 121.000], ["M9", 75.384, 122.600], ["M9", 75.384, 124.200], ["M9", 75.384, 125.800], ["M9", 75.384, 127.400], ["M9", 75.384, 129.000], ["M9", 75.384, 130.600], ["M9", 75.384, 132.200],
  ["M9", 127.224, 117.800], ["M9", 127.224, 119.400], ["M9", 127.224, 121.000], ["M9", 127.224, 122.600], ["M9", 127.224, 124.200], ["M9", 127.224, 125.800], ["M9", 127.224, 127.400], ["M9", 127.224, 129.000], ["M9", 127.224, 130.600], ["M9", 127.224, 132.200],
  ["M9", 179.064, 117.800], ["M9", 179.064, 119.400], ["M9", 179.064, 121.000], ["M9", 179.064, 122.600], ["M9", 179.064, 124.200], ["M9", 179.064, 125.800], ["M9", 179.064, 127.400], ["M9", 179.064, 129.000], ["M9", 179.064, 130.600], ["M9", 179.064, 132.200],
  ["M9", 217.944, 117.800], ["M9", 217.944, 119.400], ["M9", 217.944, 121.000], ["M9", 217.944, 122.600], ["M9", 217.944, 124.200], ["M9", 217.944, 125.800], ["M9", 217.944, 127.400], ["M9", 217.944, 129.000], ["M9", 217.944, 130.600], ["M9", 217.944, 132.200],
  ["M9", 230.904, 117.800], ["M9", 230.904, 119.400], ["M9", 230.904, 121.000], ["M9", 230.904, 122.600], ["M9", 230.904, 124.200], ["M9", 230.904, 125.800], ["M9", 230.904, 127.400], ["M9", 230.904, 129.000], ["M9", 230.904, 130.600], ["M9", 230.904, 132.200],
  ["M9", 269.784, 117.800], ["M9", 269.784, 119.400], ["M9", 269.784, 121.000], ["M9", 269.784, 122.600], ["M9", 269.784, 124.200], ["M9", 269.784, 125.800], ["M9", 269.784, 127.400], ["M9", 269.784, 129.000], ["M9", 269.784, 130.600], ["M9", 269.784, 132.200],
  ["M9", 282.744, 117.800], ["M9", 282.744, 119.400], ["M9", 282.744, 121.000], ["M9", 282.744, 122.600], ["M9", 282.744, 124.200], ["M9", 282.744, 125.800], ["M9", 282.744, 127.400], ["M9", 282.744, 129.000], ["M9", 282.744, 130.600], ["M9", 282.744, 132.200],
  ["M9", 321.624, 117.800], ["M9", 321.624, 119.400], ["M9", 321.624, 121.000], ["M9", 321.624, 122.600], ["M9", 321.624, 124.200], ["M9", 321.624, 125.800], ["M9", 321.624, 127.400], ["M9", 321.624, 129.000], ["M9", 321.624, 130.600], ["M9", 321.624, 132.200],
  ["M9", 373.464, 117.800], ["M9", 373.464, 119.400], ["M9", 373.464, 121.000], ["M9", 373.464, 122.600], ["M9", 373.464, 124.200], ["M9", 373.464, 125.800], ["M9", 373.464, 127.400], ["M9", 373.464, 129.000], ["M9", 373.464, 130.600], ["M9", 373.464, 132.200],
  ["M9", 425.304, 117.800], ["M9", 425.304, 119.400], ["M9", 425.304, 121.000], ["M9", 425.304, 122.600], ["M9", 425.304, 124.200], ["M9", 425.304, 125.800], ["M9", 425.304, 127.400], ["M9", 425.304, 129.000], ["M9", 425.304, 130.600], ["M9", 425.304, 132.200],
  ["M9", 23.544, 167.800], ["M9", 23.544, 169.400], ["M9", 23.544, 171.000], ["M9", 23.544, 172.600], ["M9", 23.544, 174.200], ["M9", 23.544, 175.800], ["M9", 23.544, 177.400], ["M9", 23.544, 179.000], ["M9", 23.544, 180.600], ["M9", 23.544, 182.200],
  ["M9", 75.384, 167.800], ["M9", 75.384, 169.400], ["M9", 75.384, 171.000], ["M9", 75.384, 172.600], ["M9", 75.384, 174.200], ["M9", 75.384, 175.800], ["M9", 75.384, 177.400], ["M9", 75.384, 179.000], ["M9", 75.384, 180.600], ["M9", 75.384, 182.200],
  ["M9", 127.224, 167.800], ["M9", 127.224, 169.400], ["M9", 127.224, 171.000], ["M9", 127.224, 172.600], ["M9", 127.224, 174.200], ["M9", 127.224, 175.800], ["M9", 127.224, 177.400], ["M9", 127.224, 179.000], ["M9", 127.224, 180.600], ["M9", 127.224, 182.200],
  ["M9", 179.064, 167.800], ["M9", 179.064, 169.400], ["M9", 179.064, 171.000], ["M9", 179.064, 172.600], ["M9", 179.064, 174.200], ["M9", 179.064, 175.800], ["M9", 179.064, 177.400], ["M9", 179.064, 179.000], ["M9", 179.064, 180.600], ["M9", 179.064, 182.200],
  ["M9", 217.944, 167.800], ["M9", 217.944, 169.400], ["M9", 217.944, 171.000], ["M9", 217.944, 172.600], ["M9", 217.944, 174.200], ["M9", 217.944, 175.800], ["M9", 217.944, 177.400], ["M9", 217.944, 179.000], ["M9", 217.944, 180.600], ["M9", 217.944, 182.200],
  ["M9", 230.904, 167.800], ["M9", 230.904, 169.400], ["M9", 230.904, 171.000], ["M9", 230.904, 172.600], ["M9", 230.904, 174.200], ["M9", 230.904, 175.800], ["M9", 230.904, 177.400], ["M9", 230.904, 179.000], ["M9", 230.904, 180.600], ["M9", 230.904, 182.200],
  ["M9", 269.784, 167.800], ["M9", 269.784, 169.400], ["M9", 269.784, 171.000], ["M9", 269.784, 172.600], ["M9", 269.784, 174.200], ["M9", 269.784, 175.800], ["M9", 269.784, 177.400], ["M9", 269.784, 179.000], ["M9", 269.784, 180.600], ["M9", 269.784, 182.200],
  ["M9", 282.744, 167.800], ["M9", 282.744, 169.400], ["M9", 282.744, 171.000], ["M9", 282.744, 172.600], ["M9", 282.744, 174.200], ["M9", 282.744, 175.800], ["M9", 282.744, 177.400], ["M9", 282.744, 179.000], ["M9", 282.744, 180.600], ["M9", 282.744, 182.200],
  ["M9", 321.624, 167.800], ["M9", 321.624, 169.400], ["M9", 321.624, 171.000], ["M9", 321.624, 172.600], ["M9", 321.624, 174.200], ["M9", 321.624, 175.800], ["M9", 321.624, 177.400], ["M9", 321.624, 179.000], ["M9", 321.624, 180.600], ["M9", 321.624, 182.200],
  ["M9", 373.464, 167.800], ["M9", 373.464, 169.400], ["M9", 373.464, 171.000], ["M9", 373.464, 172.600], ["M9", 373.464, 174.200], ["M9", 373.464, 175.800], ["M9", 373.464, 177.400], ["M9", 373.464, 179.000], ["M9", 373.464, 180.600], ["M9", 373.464, 182.200],
  ["M9", 425.304, 167.800], ["M9", 425.304, 169.400], ["M9", 425.304, 171.000], ["M9", 425.304, 172.600], ["M9", 425.304, 174.200], ["M9", 425.304, 175.800], ["M9", 425.304, 177.400], ["M9", 425.304, 179.000], ["M9", 425.304, 180.600], ["M9", 425.304, 182.200],
]
sources.VSS = [
  ["M9", 42.984, 42.800], ["M9", 42.984, 44.400], ["M9", 42.984, 46.000], ["M9", 42.984, 47.600], ["M9", 42.984, 49.200], ["M9", 42.984, 50.800], ["M9", 42.984, 52.400], ["M9", 42.984, 54.000], ["M9", 42.984, 55.600], ["M9", 42.984, 57.200],
  ["M9", 55.944, 42.800], ["M9", 55.944, 44.400], ["M9", 55.944, 46.000], ["M9", 55.944, 47.600], ["M9", 55.944, 49.200], ["M9", 55.944, 50.800], ["M9", 55.944, 52.400], ["M9", 55.944, 54.000], ["M9", 55.944, 55.600], ["M9", 55.944, 57.200],
  ["M9", 94.824, 42.800], ["M9", 94.824, 44.400], ["M9", 94.824, 46.000], ["M9", 94.824, 47.600], ["M9", 94.824, 49.200], ["M9", 94.824, 50.800], ["M9", 94.824, 52.400], ["M9", 94.824, 54.000], ["M9", 94.824, 55.600], ["M9", 94.824, 57.200],
  ["M9", 107.784, 42.800], ["M9", 107.784, 44.400], ["M9", 107.784, 46.000], ["M9", 107.784, 47.600], ["M9", 107.784, 49.200], ["M9", 107.784, 50.800], ["M9", 107.784, 52.400], ["M9", 107.784, 54.000], ["M9", 107.784, 55.600], ["M9", 107.784, 57.200],
  ["M9", 146.664, 42.800], ["M9", 146.664, 44.400], ["M9", 146.664, 46.000], ["M9", 146.664, 47.600], ["M9", 146.664, 49.200], ["M9", 146.664, 50.800], ["M9", 146.664, 52.400], ["M9", 146.664, 54.000], ["M9", 146.664, 55.600], ["M9", 146.664, 57.200],
  ["M9", 198.504, 42.800], ["M9", 198.504, 44.400], ["M9", 198.504, 46.000], ["M9", 198.504, 47.600], ["M9", 198.504, 49.200], ["M9", 198.504, 50.800], ["M9", 198.504, 52.400], ["M9", 198.504, 54.000], ["M9", 198.504, 55.600], ["M9", 198.504, 57.200],
  ["M9", 250.344, 42.800], ["M9", 250.344, 44.400], ["M9", 250.344, 46.000], ["M9", 250.344, 47.600], ["M9", 250.344, 49.200], ["M9", 250.344, 50.800], ["M9", 250.344, 52.400], ["M9", 250.344, 54.000], ["M9", 250.344, 55.600], ["M9", 250.344, 57.200],
  ["M9", 302.184, 42.800], ["M9", 302.184, 44.400], ["M9", 302.184, 46.000], ["M9", 302.184, 47.600], ["M9", 302.184, 49.200], ["M9", 302.184, 50.800], ["M9", 302.184, 52.400], ["M9", 302.184, 54.000], ["M9", 302.184, 55.600], ["M9", 302.184, 57.200],
  ["M9", 354.024, 42.800], ["M9", 354.024, 44.400], ["M9", 354.024, 46.000], ["M9", 354.024, 47.600], ["M9", 354.024, 49.200], ["M9", 354.024, 50.800], ["M9", 354.024, 52.400], ["M9", 354.024, 54.000], ["M9", 354.024, 55.600], ["M9", 354.024, 57.200],
  ["M9", 392.904, 42.800], ["M9", 392.904, 44.400], ["M9", 392.904, 46.000], ["M9", 392.904, 47.600], ["M9", 392.904, 49.200], ["M9", 392.904, 50.800], ["M9", 392.904, 52.400], ["M9", 392.904, 54.000], ["M9", 392.904, 55.600], ["M9", 392.904, 57.200],
  ["M9", 405.864, 42.800], ["M9", 405.864, 44.400], ["M9", 405.864, 46.000], ["M9", 405.864, 47.600], ["M9", 405.864, 49.200], ["M9", 405.864, 50.800], ["M9", 405.864, 52.400], ["M9", 405.864, 54.000], ["M9", 405.864, 55.600], ["M9", 405.864, 57.200],
  ["M9", 444.744, 42.800], ["M9", 444.744, 44.400], ["M9", 444.744, 46.000], ["M9", 444.744, 47.600], ["M9", 444.744, 49.200], ["M9", 444.744, 50.800], ["M9", 444.744, 52.400], ["M9", 444.744, 54.000], ["M9", 444.744, 55.600], ["M9", 444.744, 57.200],
  ["M9", 457.704, 42.800], ["M9", 457.704, 44.400], ["M9", 457.704, 46.000], ["M9", 457.704, 47.600], ["M9", 457.704, 49.200], ["M9", 457.704, 50.800], ["M9", 457.704, 52.400], ["M9", 457.704, 54.000], ["M9", 457.704, 55.600], ["M9", 457.704, 57.200],
  ["M9", 42.984, 92.800], ["M9", 42.984, 94.400], ["M9", 42.984, 96.000], ["M9", 42.984, 97.600], ["M9", 42.984, 99.200], ["M9", 42.984, 100.800], ["M9", 42.984, 102.400], ["M9", 42.984, 104.000], ["M9", 42.984, 105.600], ["M9", 42.984, 107.200],
  ["M9", 55.944, 92.800], ["M9", 55.944, 94.400], ["M9", 55.944, 96.000], ["M9", 55.944, 97.600], ["M9", 55.944, 99.200], ["M9", 55.944, 100.800], ["M9", 55.944, 102.400], ["M9", 55.944, 104.000], ["M9", 55.944, 105.600], ["M9", 55.944, 107.200],
  ["M9", 94.824, 92.800], ["M9", 94.824, 94.400], ["M9", 94.824, 96.000], ["M9", 94.824, 97.600], ["M9", 94.824, 99.200], ["M9", 94.824, 100.800], ["M9", 94.824, 102.400], ["M9", 94.824, 104.000], ["M9", 94.824, 105.600], ["M9", 94.824, 107.200],
  ["M9", 107.784, 92.800], ["M9", 107.784, 94.400], ["M9", 107.784, 96.000], ["M9", 107.784, 97.600], ["M9", 107.784, 99.200], ["M9", 107.784, 100.800], ["M9", 107.784, 102.400], ["M9", 107.784, 104.000], ["M9", 107.784, 105.600], ["M9", 107.784, 107.200],
  ["M9", 146.664, 92.800], ["M9", 146.664, 94.400], ["M9", 146.664, 96.000], ["M9", 146.664, 97.600], ["M9", 146.664, 99.200], ["M9", 146.664, 100.800], ["M9", 146.664, 102.400], ["M9", 146.664, 104.000], ["M9", 146.664, 105.600], ["M9", 146.664, 107.200],
  ["M9", 198.504, 92.800], ["M9", 198.504, 94.400], ["M9", 198.504, 96.000], ["M9", 198.504, 97.600], ["M9", 198.504, 99.200], ["M9", 198.504, 100.800], ["M9", 198.504, 102.400], ["M9", 198.504, 104.000], ["M9", 198.504, 105.600], ["M9", 198.504, 107.200],
  ["M9", 250.344, 92.800], ["M9", 250.344, 94.400], ["M9", 250.344, 96.000], ["M9", 250.344, 97.600], ["M9", 250.344, 99.200], ["M9", 250.344, 100.800], ["M9", 250.344, 102.400], ["M9", 250.344, 104.000], ["M9", 250.344, 105.600], ["M9", 250.344, 107.200],
  ["M9", 302.184, 92.800], ["M9", 302.184, 94.400], ["M9", 302.184, 96.000], ["M9", 302.184, 97.600], ["M9", 302.184, 99.200], ["M9", 302.184, 100.800], ["M9", 302.184, 102.400], ["M9", 302.184, 104.000], ["M9", 302.184, 105.600], ["M9", 302.184, 107.200],
  ["M9", 354.024, 92.800], ["M9", 354.024, 94.400], ["M9", 354.024, 96.000], ["M9", 354.024, 97.600], ["M9", 354.024, 99.200], ["M9", 354.024, 100.800], ["M9", 354.024, 102.400], ["M9", 354.024, 104.000], ["M9", 354.024, 105.600], ["M9", 354.024, 107.200],
  ["M9", 392.904, 92.800], ["M9", 392.904, 94.400], ["M9", 392.904, 96.000], ["M9", 392.904, 97.600], ["M9", 392.904, 99.200], ["M9", 392.904, 100.800], ["M9", 392.904, 102.400], ["M9", 392.904, 104.000], ["M9", 392.904, 105.600], ["M9", 392.904, 107.200],
  ["M9", 405.864, 92.800], ["M9", 405.864, 94.400], ["M9", 405.864, 96.000], ["M9", 405.864, 97.600], ["M9", 405.864, 99.200], ["M9", 405.864, 100.800], ["M9", 405.864, 102.400], ["M9", 405.864, 104.000], ["M9", 405.864, 105.600], ["M9", 405.864, 107.200],
  ["M9", 444.744, 92.800], ["M9", 444.744, 94.400], ["M9", 444.744, 96.000], ["M9", 444.744, 97.600], ["M9", 444.744, 99.200], ["M9", 444.744, 100.800], ["M9", 444.744, 102.400], ["M9", 444.744, 104.000], ["M9", 444.744, 105.600], ["M9", 444.744, 107.200],
  ["M9", 457.704, 92.800], ["M9", 457.704, 94.400], ["M9", 457.704, 96.000], ["M9", 457.704, 97.600], ["M9", 457.704, 99.200], ["M9", 457.704, 100.800], ["M9", 457.704, 102.400], ["M9", 457.704, 104.000], ["M9", 457.704, 105.600], ["M9", 457.704, 107.200],
  ["M9", 42.984, 142.800], ["M9", 42.984, 144.400], ["M9", 42.984, 146.000], ["M9", 42.984, 147.600], ["M9", 42.984, 149.200], ["M9", 42.984, 150.800], ["M9", 42.984, 152.400], ["M9", 42.984, 154.000], ["M9", 42.984, 155.600], ["M9", 42.984, 157.200],
  ["M9", 55.944, 142.800], ["M9", 55.944, 144.400], ["M9", 55.944, 146.000], ["M9", 55.944, 147.600], ["M9", 55.944, 149.200], ["M9", 55.944, 150.800], ["M9", 55.944, 152.400], ["M9", 55.944, 154.000], ["M9", 55.944, 155.600], ["M9", 55.944, 157.200],
  ["M9", 94.824, 142.800], ["M9", 94.824, 144.400], ["M9", 94.824, 146.000], ["M9", 94.824, 147.600], ["M9", 94.824, 149.200], ["M9", 94.824, 150.800], ["M9", 94.824, 152.400], ["M9", 94.824, 154.000], ["M9", 94.824, 155.600], ["M9", 94.824, 157.200],
  ["M9", 107.784, 142.800], ["M9", 107.784, 144.400], ["M9", 107.784, 146.000], ["M9", 107.784, 147.600], ["M9", 107.784, 149.200], ["M9", 107.784, 150.800], ["M9", 107.784, 152.400], ["M9", 107.784, 154.000], ["M9", 107.784, 155.600], ["M9", 107.784, 157.200],
  ["M9", 146.664, 142.800], ["M9", 146.664, 144.400], ["M9", 146.664, 146.000], ["M9", 146.664, 147.600], ["M9", 146.664, 149.200], ["M9", 146.664, 150.800], ["M9", 146.664, 152.400], ["M9", 146.664, 154.000], ["M9", 146.664, 155.600], ["M9", 146.664, 157.200],
  ["M9", 198.504, 142.800], ["M9", 198.504, 144.400], ["M9", 198.504, 146.000], ["M9", 198.504, 147.600], ["M9", 198.504, 149.200], ["M9", 198.504, 150.800], ["M9", 198.504, 152.400], ["M9", 198.504, 154.000], ["M9", 198.504, 155.600], ["M9", 198.504, 157.200],
  ["M9", 250.344, 142.800], ["M9", 250.344, 144.400], ["M9", 250.344, 146.000], ["M9", 250.344, 147.600], ["M9", 250.344, 149.200], ["M9", 250.344, 150.800], ["M9", 250.344, 152.400], ["M9", 250.344, 154.000], ["M9", 250.344, 155.600], ["M9", 250.344, 157.200],
  ["M9", 302.184, 142.800], ["M9", 302.184, 144.400], ["M9", 302.184, 146.000], ["M9", 302.184, 147.600], ["M9", 302.184, 149.200], ["M9", 302.184, 150.800], ["M9", 302.184, 152.400], ["M9", 302.184, 154.000], ["M9", 302.184, 155.600], ["M9", 302.184, 157.200],
  ["M9", 354.024, 142.800], ["M9", 354.024, 144.400], ["M9", 354.024, 146.000], ["M9", 354.024, 147.600], ["M9", 354.024, 149.200], ["M9", 354.024, 150.800], ["M9", 354.024, 152.400], ["M9", 354.024, 154.000], ["M9", 354.024, 155.600], ["M9", 354.024, 157.200],
  ["M9", 392.904, 142.800], ["M9", 392.904, 144.400], ["M9", 392.904, 146.000], ["M9", 392.904, 147.600], ["M9", 392.904, 149.200], ["M9", 392.904, 150.800], ["M9", 392.904, 152.400], ["M9", 392.904, 154.000], ["M9", 392.904, 155.600], ["M9", 392.904, 157.200],
  ["M9", 405.864, 142.800], ["M9", 405.864, 144.400], ["M9", 405.864, 146.000], ["M9", 405.864, 147.600], ["M9", 405.864, 149.200], ["M9", 405.864, 150.800], ["M9", 405.864, 152.400], ["M9", 405.864, 154.000], ["M9", 405.864, 155.600], ["M9", 405.864, 157.200],
  ["M9", 444.744, 142.800], ["M9", 444.744, 144.400], ["M9", 444.744, 146.000], ["M9", 444.744, 147.600], ["M9", 444.744, 149.200], ["M9", 444.744, 150.800], ["M9", 444.744, 152.400], ["M9", 444.744, 154.000], ["M9", 444.744, 155.600], ["M9", 444.744, 157.200],
  ["M9", 457.704, 142.800], ["M9", 457.704, 144.400], ["M9", 457.704, 146.000], ["M9", 457.704, 147.600], ["M9", 457.704, 149.200], ["M9", 457.704, 150.800], ["M9", 457.704, 152.400], ["M9", 457.704, 154.000], ["M9", 457.704, 155.600], ["M9", 457.704, 157.200],
  ["M9", 42.984, 192.800], ["M9", 42.984, 194.400], ["M9", 42.984, 196.000], ["M9", 42.984, 197.600], ["M9", 42.984, 199.200], ["M9", 42.984, 200.800], ["M9", 42.984, 202.400], ["M9", 42.984, 204.000], ["M9", 42.984, 205.600], ["M9", 42.984, 207.200],
  ["M9", 55.944, 192.800], ["M9", 55.944, 194.400], ["M9", 55.944, 196.000], ["M9", 55.944, 197.600], ["M9", 55.944, 199.200], ["M9", 55.944, 200.800], ["M9", 55.944, 202.400], ["M9", 55.944, 204.000], ["M9", 55.944, 205.600], ["M9", 55.944, 207.200],
  ["M9", 94.824, 192.800], ["M9", 94.824, 194.400], ["M9", 94.824, 196.000], ["M9", 94.824, 197.600], ["M9", 94.824, 199.200], ["M9", 94.824, 200.800], ["M9", 94.824, 202.400], ["M9", 94.824, 204.000], ["M9", 94.824, 205.600], ["M9", 94.824, 207.200],
  ["M9", 107.784, 192.800], ["M9", 107.784, 194.400], ["M9", 107.784, 196.000], ["M9", 107.784, 197.600], ["M9", 107.784, 199.200], ["M9", 107.784, 200.800], ["M9", 107.784, 202.400], ["M9", 107.784, 204.000], ["M9", 107.784, 205.600], ["M9", 107.784, 207.200],
  ["M9", 146.664, 192.800], ["M9", 146.664, 194.400], ["M9", 146.664, 196.000], ["M9", 146.664, 197.600], ["M9", 146.664, 199.200], ["M9", 146.664, 200.800], ["M9", 146.664, 202.400], ["M9", 146.664, 204.000], ["M9", 146.664, 205.600], ["M9", 146.664, 207.200],
  ["M9", 198.504, 192.800], ["M9", 198.504, 194.400], ["M9", 198.504, 196.000], ["M9", 198.504, 197.600], ["M9", 198.504, 199.200], ["M9", 198.504, 200.800], ["M9", 198.504, 202.400], ["M9", 198.504, 204.000], ["M9", 198.504, 205.600], ["M9", 198.504, 207.200],
  ["M9", 250.344, 192.800], ["M9", 250.344, 194.400], ["M9", 250.344, 196.000], ["M9", 250.344, 197.600], ["M9", 250.344, 199.200], ["M9", 250.344, 200.800], ["M9", 250.344, 202.400], ["M9", 250.344, 204.000], ["M9", 250.344, 205.600], ["M9", 250.344, 207.200],
  ["M9", 302.184, 192.800], ["M9", 302.184, 194.400], ["M9", 302.184, 196.000], ["M9", 302.184, 197.600], ["M9", 302.184, 199.200], ["M9", 302.184, 200.800], ["M9", 302.184, 202.400], ["M9", 302.184, 204.000], ["M9", 302.184, 205.600], ["M9", 302.184, 207.200],
  ["M9", 354.024, 192.800], ["M9", 354.024, 194.400], ["M9", 354.024, 196.000], ["M9", 354.024, 197.600], ["M9", 354.024, 199.200], ["M9", 354.024, 200.800], ["M9", 354.024, 202.400], ["M9", 354.024, 204.000], ["M9", 354.024, 205.600], ["M9", 354.024, 207.200],
  ["M9", 392.904, 192.800], ["M9", 392.904, 194.400], ["M9", 392.904, 196.000], ["M9", 392.904, 197.600], ["M9", 392.904, 199.200], ["M9", 392.904, 200.800], ["M9", 392.904, 202.400], ["M9", 392.904, 204.000], ["M9", 392.904, 205.600], ["M9", 392.904, 207.200],
  ["M9", 405.864, 192.800], ["M9", 405.864, 194.400], ["M9", 405.864, 196.000], ["M9", 405.864, 197.600], ["M9", 405.864, 199.200], ["M9", 405.864, 200.800], ["M9", 405.864, 202.400], ["M9", 405.864, 204.000], ["M9", 405.864, 205.600], ["M9", 405.864, 207.200],
  ["M9", 444.744, 192.800], ["M9", 444.744, 194.400], ["M9", 444.744, 196.000], ["M9", 444.744, 197.600], ["M9", 444.744, 199.200], ["M9", 444.744, 200.800], ["M9", 444.744, 202.400], ["M9", 444.744, 204.000], ["M9", 444.744, 205.600], ["M9", 444.744, 207.200],
  ["M9", 457.704, 192.800], ["M9", 457.704, 194.400], ["M9", 457.704, 196.000], ["M9", 457.704, 197.600], ["M9", 457.704, 199.200], ["M9", 457.704, 200.800], ["M9", 457.704, 202.400], ["M9", 457.704, 204.000], ["M9", 457.704, 205.600], ["M9", 457.704, 207.200],
]

# scan data reaches the partitions' chains from the ports; in the functional mode scan_en is low and the
# tester holds scan_in, so no data crosses there
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_group*.scan_in"]
modes = ["func"]
reason = "scan_in carries data only while scan_en is high, which is the shift mode; in the functional mode the tester holds it"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every register and SRAM window is accessed as a whole 32-bit word, so the byte address bits, write strobes and protection bits are ignored, as the interface specification states"
