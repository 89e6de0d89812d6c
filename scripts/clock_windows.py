import re
import sys

# WINDOWS IN PS
# TILE_BUDGET applies to a tile's clock pin plus the tile's own insertion. SRAM_EARLY
# bounds the SRAM lead from below at FF and from above at every corner.
TILE_BUDGET = 30.0
SRAM_EARLY = (60.0, 140.0)

report = sys.argv[1]
corners = {}
corner = None
clock = None
with open(report) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == 'corner':
            corner = corners.setdefault(words[1], {'tiles': {}, 'sram': {}})
        elif words[0] == 'clock':
            clock = words[1]
        elif corner is None:
            sys.exit(f'{report} line {number}: no corner before it')
        elif words[0] == 'tile':
            match = re.search(r'from_mean_ps\s+(-?[\d.]+)$', line)
            if not match:
                sys.exit(f'{report} line {number}: tile line without from_mean_ps')
            corner['tiles'][words[1]] = float(match.group(1))
        elif clock == 'clk' and words[0] in ('sram_early_min_ps', 'sram_early_max_ps'):
            corner['sram'][words[0]] = float(words[1])

misses = []
for name in ('ss', 'tt', 'ff'):
    if name not in corners or len(corners[name]['tiles']) != 8:
        sys.exit(f'{report}: corner {name} does not give all eight tiles')
    for pin, offset in sorted(corners[name]['tiles'].items()):
        if abs(offset) > TILE_BUDGET:
            misses.append(f'{name} {pin} {offset:+.1f} ps from the register mean')
    print(f'{name} tiles {min(corners[name]["tiles"].values()):+.1f} to {max(corners[name]["tiles"].values()):+.1f} ps')

for name in ('ss', 'tt', 'ff'):
    sram = corners[name]['sram']
    if len(sram) != 2:
        sys.exit(f'{report}: no SRAM window at {name}')
    print(f'{name} sram early {sram["sram_early_min_ps"]:.1f} to {sram["sram_early_max_ps"]:.1f} ps')
    if name == 'ff' and sram['sram_early_min_ps'] < SRAM_EARLY[0]:
        misses.append(f'ff SRAM clock pins from {sram["sram_early_min_ps"]:.1f} ps early, under {SRAM_EARLY[0]:.0f}')
    if sram['sram_early_max_ps'] > SRAM_EARLY[1]:
        misses.append(f'{name} SRAM clock pins up to {sram["sram_early_max_ps"]:.1f} ps early, over {SRAM_EARLY[1]:.0f}')

for miss in misses:
    print('miss:', miss)
print('clock windows', 'fail' if misses else 'pass')
sys.exit(1 if misses else 0)
