# Times the core of one window rule of the kit's density deck on one GDS, for the deck's run time.
# It is a measurement, not a check: it derives the layer as the deck does (drawn, joined with fill, less
# slits), in deep mode on $threads threads, runs with_density on the deck's grid of 800 um windows every
# 400 um from the prBoundary's lower left corner (the deck's base grid, without its edge strips), and
# prints the time of each step and the number of windows outside the range. Unlike the deck it writes no
# detail for a window outside the range, so a variant that breaks a limit is timed like one that meets it.
#
#   klayout -b -r flow/common/density_probe.drc -rd input=GDS -rd topcell=TOP -rd layer=8 [-rd threads=1]
#     [-rd low=0.25 -rd high=1.0]

require 'time'

threads(($threads || 1).to_i)
deep
source($input, $topcell)
number = ($layer || 8).to_i
low = ($low || 0.0).to_f
high = ($high || 0.25).to_f

def stamp(what, started)
  puts format('probe: %-24s %8.1f s', what, Time.now - started)
  $stdout.flush
end

t0 = Time.now
drawn = polygons(number, 0)
filler = polygons(number, 22)
slit = polygons(number, 24)
boundary = polygons(189, 0)
puts "probe: layer #{number}, #{drawn.count} drawn, #{filler.count} fill, #{slit.count} slit polygons"
stamp('read', t0)

t = Time.now
material = number == 1 ? drawn.join(filler) : drawn.join(filler).not(slit)
area = material.area
stamp('derive and area', t)

chip = boundary.count > 0 ? boundary : extent
bbox = chip.bbox
size = 800.0
step = 400.0
nx = [1 + ((bbox.width - size) / step).floor, 1].max
ny = [1 + ((bbox.height - size) / step).floor, 1].max
origin = tile_origin(bbox.left + (size - step) / 2, bbox.bottom + (size - step) / 2)

t = Time.now
merged = material.merged
stamp('merge', t)

t = Time.now
out = merged.with_density(low..high, tile_size(size), tile_step(step), origin, tile_count(nx, ny),
                          tile_boundary(chip))
count = out.count
stamp("with_density #{nx}x#{ny}", t)
puts format('probe: %d of %d windows in %.2f..%.2f; global %.2f%%', count, nx * ny, low, high,
            100.0 * area / chip.area)
stamp('total', t0)
