# Process antenna ratios of a sky130hd layout, measured on its GDS
#
#   klayout -b -r scripts/antenna_gds.drc -rd input=GDS -rd topcell=TOP \
#     -rd output=REPORT.txt [-rd threads=N]
#
# The GDS holds every cell's and macro's own drawing, so the metal and the
# gates inside the SRAMs count here, which check_antennas, reading only the
# LEF views, does not see. The layers are joined one at a time from the
# bottom, in the order of processing: the ratio of a metal is taken on the
# pieces that exist when that metal is etched, so a driver or a diode counts
# only where a metal at or below the one judged joins it to the gate.
#
# Judged for each gate and each layer, with the technology LEF's rules:
#   li1 to met5: side area (perimeter x THICKNESS) of that one metal over
#                the gate area, against ANTENNADIFFSIDEAREARATIO
#   mcon to via4: cut area over the gate area, against ANTENNADIFFAREARATIO
# Both limits are piecewise linear in the diffusion area joined so far.
#
# The report has one line for each net piece and layer over its limit:
#   VIOLATION layer ratio limit gate_um2 diff_um2 x y
# where x y (um) is a point inside one gate of the piece, and ends with a
# line 'SUMMARY pieces N'. A run that cannot read its input fails.

require 'set'

$threads = ($threads || 8).to_i
threads($threads)
deep

raise "antenna_gds: -rd input is required" unless $input
raise "antenna_gds: -rd output is required" unless $output
if $topcell
  source($input, $topcell)
else
  source($input)
end

# Drawing and pin purposes of sky130's layers (the GDS layer map)
def layer_of(number)
  input(number, 20) + input(number, 16)
end

diff = input(65, 20)
poly = input(66, 20)
licon = input(66, 44)
li1 = layer_of(67)
mcon = input(67, 44)
met1 = layer_of(68)
via1 = input(68, 44)
met2 = layer_of(69)
via2 = input(69, 44)
met3 = layer_of(70)
via3 = input(70, 44)
met4 = layer_of(71)
via4 = input(71, 44)
met5 = layer_of(72)

gate = poly & diff
source_drain = diff - poly

raise "antenna_gds: no gates in #{$input}" if gate.is_empty?
raise "antenna_gds: no met1 in #{$input}" if met1.is_empty?

# THICKNESS and the piecewise linear limits of the technology LEF
# (sky130_fd_sc_hd__nom.tlef): points of (diffusion area um2, ratio)
METAL_PWL = [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]
LI_PWL = [[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]]
MCON_PWL = [[0, 3], [0.0125, 3], [0.0225, 3.405], [22.5, 408]]
VIA_PWL = [[0, 6], [0.0125, 6], [0.0225, 6.81], [22.5, 816]]

# The limit as an expression of the joined diffusion area 'dd', as the LEF
# reads a PWL table: flat below its first point, straight lines between
# points, the last slope beyond the last point
def pwl_expression(points)
  expression = nil
  (points.size - 1).downto(1) do |i|
    x0, y0 = points[i - 1]
    x1, y1 = points[i]
    slope = (y1 - y0).to_f / (x1 - x0)
    line = "(#{y0} + (dd - #{x0}) * #{slope})"
    expression = expression.nil? ? line : "(dd < #{x1} ? #{line} : #{expression})"
  end
  "(dd < #{points[0][0]} ? #{points[0][1]} : #{expression})"
end

# Joined in the order of processing; each step names the layer judged
steps = [
  [:connect, poly, licon], [:connect, source_drain, licon], [:connect, gate, poly],
  [:connect, licon, li1], [:side, 'li1', li1, 0.1, LI_PWL],
  [:connect, li1, mcon], [:cut, 'mcon', mcon, MCON_PWL],
  [:connect, mcon, met1], [:side, 'met1', met1, 0.35, METAL_PWL],
  [:connect, met1, via1], [:cut, 'via', via1, VIA_PWL],
  [:connect, via1, met2], [:side, 'met2', met2, 0.35, METAL_PWL],
  [:connect, met2, via2], [:cut, 'via2', via2, VIA_PWL],
  [:connect, via2, met3], [:side, 'met3', met3, 0.8, METAL_PWL],
  [:connect, met3, via3], [:cut, 'via3', via3, VIA_PWL],
  [:connect, via3, met4], [:side, 'met4', met4, 0.8, METAL_PWL],
  [:connect, met4, via4], [:cut, 'via4', via4, VIA_PWL],
  [:connect, via4, met5], [:side, 'met5', met5, 1.2, METAL_PWL],
]

lines = []
judged = 0
started = Time.now
steps.each do |step|
  if step[0] == :connect
    connect(step[1], step[2])
    next
  end
  kind, name, shapes, *rest = step
  if kind == :side
    thickness, points = rest
    measure = "perimeter(m) * #{thickness}"
  else
    points = rest[0]
    measure = "area(m)"
  end
  # 'area' alone is the gate area of the net piece
  ratios = evaluate_nets(gate, { 'm' => shapes, 'd' => source_drain },
    "var dd = area(d); put('ratio', #{measure} / area); put('limit', #{pwl_expression(points)}); " +
    "put('gate', area); put('diff', dd)")
  judged += 1
  over = ratios.selected_if("value('ratio') > value('limit')")
  seen = Set.new
  over.data.each do |polygon|
    ratio = polygon.property('ratio')
    limit = polygon.property('limit')
    gate_area = polygon.property('gate')
    diff_area = polygon.property('diff')
    # One line for each net piece: its gates share the four figures
    key = [ratio, limit, gate_area, diff_area].map { |v| format('%.6g', v) }.join(' ')
    next if seen.include?(key)
    seen.add(key)
    box = polygon.bbox
    x = (box.left + box.right) / 2.0 * 0.001
    y = (box.bottom + box.top) / 2.0 * 0.001
    lines << format("VIOLATION %s %.1f %.1f %.4f %.4f %.3f %.3f", name, ratio, limit, gate_area, diff_area, x, y)
  end
  ratios.forget
  over.forget
  puts format("antenna_gds: %s judged, %d pieces over so far, %.0f s", name, lines.size, Time.now - started)
  $stdout.flush
end

raise "antenna_gds: judged #{judged} layers, not 11" if judged != 11
File.open($output, 'w') do |file|
  file.puts "# antenna_gds: #{$input}, top cell #{$topcell || '(default)'}"
  lines.each { |line| file.puts line }
  file.puts "SUMMARY pieces #{lines.size}"
end
puts "antenna_gds: #{lines.size} net pieces over their limit, report #{$output}"
