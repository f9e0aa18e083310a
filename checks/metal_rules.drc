# Metal rules of the ASAP7 design rule manual that the flow's deck leaves
# out, over the whole die.
#
# - Widths of M4 to M7 (rules W.3 and W.4 of sections 3.14 and 3.16): a
#   line's width across its routing direction is an odd multiple of the
#   minimum width that spans an odd number of tracks, so 1, 5, 9, 13 or 17
#   times it. The deck tests this only on shapes shorter than the layer's
#   maximum width, so a long strap of a wrong width passes it.
# - Tip spacing of M1 to M3 (rules S.2 to S.5 of section 3.12): the gap
#   between facing edges by their lengths, 25 nm from an edge of 36 nm or
#   less to a longer one, 27 nm between two of 24 to 36 nm, and 31 nm where
#   both are under 24 nm or one is under 24 and the other 24 to 36 nm. The
#   manual's figures measure these between facing edges, so the gap is
#   taken where the edges face each other. The deck's versions of these
#   rules drop every gap whose edges touch a longer edge, which a line's
#   tip always does.
#
# Also counted, and not judged: gaps under those values between edges that
# do not face each other, which the deck judges as corner-to-corner
# spacing (20 nm, rule S.6), and parallel runs under 44 nm on adjacent
# tracks of M4 to M7 (rule S.5 of sections 3.14 and 3.16), which the
# technology LEF gives the router no rule for.
#
# Run: klayout -b -r checks/metal_rules.drc -rd input=GDS -rd report=LYRDB
# Every rule prints one line, ok or FAIL, and the last line gives the
# number of failed rules.

source($input)
report("Metal rules beyond the flow's deck", $report)
deep
threads(($threads || "4").to_i)

$failed = 0
$judged = 0

def judge(name, text, found)
  count = found.count
  $judged += 1
  if count == 0
    puts "ok   #{name}: #{text}"
  else
    $failed += 1
    found.output(name, text)
    box = found.bbox
    puts "FAIL #{name}: #{text}: #{count} markers, within (#{box.left.round(3)}, #{box.bottom.round(3)}) to (#{box.right.round(3)}, #{box.top.round(3)}) um"
    found.flatten.data.each.first(3).each do |marker|
      b = marker.bbox.to_dtype(source.layout.dbu)
      puts "     at (#{b.left.round(3)}, #{b.bottom.round(3)}) to (#{b.right.round(3)}, #{b.top.round(3)}) um"
    end
  end
end

def tally(name, text, found)
  puts "info #{name}: #{text}: #{found.count}"
  found.output("info #{name}", text) if found.count > 0
end

# MACRO OUTLINES
# The SRAMs stand in the GDS as empty cells. Their supply pins are M4 bars
# of the kit's (0.096 um), and the grid's M4 to M5 via pads lie inside
# them, so M4 within a macro's outline is the macro's and is left out of
# the width rules. The outlines come from the macros' LEF files, given as
# -rd macros=LEF,LEF.
$sizes = {}
($macros || "").split(",").each do |file|
  text = File.read(file)
  size = text.match(/SIZE\s+([\d.]+)\s+BY\s+([\d.]+)/)
  $sizes[text[/^MACRO\s+(\S+)/, 1]] = [size[1].to_f, size[2].to_f]
end
outlines = polygon_layer
source.cell_obj.each_inst do |instance|
  size = $sizes[instance.cell.name]
  next unless size
  box = RBA::DBox.new(0, 0, size[0], size[1]).transformed(instance.dcplx_trans)
  outlines.data.insert(box.to_itype(source.layout.dbu))
end
puts "info macros: #{outlines.count} outlines from #{$sizes.size} LEF files"

# WIDTHS
# Layer, GDS number, minimum width in nm, and whether its lines run
# horizontally.
[["M4", 40, 24, true], ["M5", 50, 24, false], ["M6", 60, 32, true], ["M7", 70, 32, false]].each do |name, number, width, horizontal|
  metal = input(number, 0).merged
  # The edges across a line: the ends of a horizontal line are vertical.
  across = metal.edges.with_angle(horizontal ? 90 : 0)
  across = across.flatten.not_inside(outlines) if name == "M4"
  even = (1..20).map { |k| across.with_length((2 * k * width).nm) }.inject(:+)
  judge("#{name}.W.3", "width across the line an even multiple of #{width} nm", even)
  odd = (0..9).map { |k| across.with_length(((4 * k + 3) * width).nm) }.inject(:+)
  judge("#{name}.W.4", "width across the line spanning an even number of tracks (3, 7, 11 ... times #{width} nm)", odd)
  off = across
  (1..41).each { |k| off = off.without_length((k * width).nm) }
  judge("#{name}.W.4-grid", "width across the line not a multiple of #{width} nm", off)
end

# TIP SPACING
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0).merged
  edges = metal.edges
  under_24 = edges.with_length(0, 24.nm)
  from_24_to_36 = edges.with_length(24.nm, 36.nm + 1.dbu)
  to_36 = edges.with_length(0, 36.nm + 1.dbu)
  over_36 = edges.with_length(36.nm + 1.dbu, nil)
  judge("#{name}.S.2", "gap under 25 nm from an edge of 36 nm or less to a longer edge",
        to_36.separation(over_36, 25.nm, projection))
  judge("#{name}.S.3", "gap under 27 nm between two edges of 24 to 36 nm",
        from_24_to_36.space(27.nm, projection))
  judge("#{name}.S.4", "gap under 31 nm between two edges under 24 nm",
        under_24.space(31.nm, projection))
  judge("#{name}.S.5", "gap under 31 nm between an edge under 24 nm and one of 24 to 36 nm",
        under_24.separation(from_24_to_36, 31.nm, projection))
  diagonal = to_36.separation(over_36, 25.nm, euclidian) + from_24_to_36.space(27.nm, euclidian) +
             under_24.space(31.nm, euclidian) + under_24.separation(from_24_to_36, 31.nm, euclidian)
  facing = to_36.separation(over_36, 25.nm, projection) + from_24_to_36.space(27.nm, projection) +
           under_24.space(31.nm, projection) + under_24.separation(from_24_to_36, 31.nm, projection)
  tally("#{name}.S.2-5 corners", "gaps under the tip spacing between edges that do not face each other",
        diagonal.polygons.not_interacting(facing.polygons))
end

# PARALLEL RUNS
[["M4", 40, 24, true], ["M5", 50, 24, false], ["M6", 60, 32, true], ["M7", 70, 32, false]].each do |name, number, width, horizontal|
  metal = input(number, 0).merged
  runs = metal.space((2 * width).nm, projection).edges.with_angle(horizontal ? 0 : 90).with_length(0, 44.nm)
  tally("#{name}.S.5", "facing runs under 44 nm between lines less than a track apart", runs)
end

puts "metal rules: #{$judged} judged, #{$failed} failed"
