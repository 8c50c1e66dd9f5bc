# nextpnr --pre-place hook: locks the hash multipliers to DSP sites before placement.
# The static placer left one MULT18X18D overlapping on two seeds, so the six
# multipliers of the two hash lanes are placed here, in the DSP row between the
# ingress link and the partitions.
SITES = [
    "X18/Y58/MULT18_5", "X22/Y58/MULT18_0", "X23/Y58/MULT18_1",
    "X26/Y58/MULT18_4", "X27/Y58/MULT18_5", "X32/Y58/MULT18_1",
]

multipliers = []
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        multipliers.append((name, cell))
multipliers.sort(key=lambda item: item[0])
if len(multipliers) != len(SITES):
    raise SystemExit(f"place_multipliers: {len(multipliers)} MULT18X18D cells, {len(SITES)} sites")

bels = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        bels[str(bel)] = bel

for (name, cell), site in zip(multipliers, SITES):
    ctx.bindBel(bels[site], cell, STRENGTH_LOCKED)
    print(f"place_multipliers: {name} at {site}")
