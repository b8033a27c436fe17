# Bad input of make antenna-strict-bad: a GDS of two gates whose Metal4 wires reach a diffusion
# only through Metal5. The kit's antenna deck counts that diffusion for the whole net and passes
# both gates; the strict copy counts it only from Metal5 on. Gate "over" reads a cumulative
# ratio of about 317 from Metal4 on, above 220, and must fail the check; gate "stands" reads
# about 210, above the limit of 200 but not above 220, and must be listed without failing it.
# Run as: klayout -b -r tests/cases/antenna_bad.py -rd output=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")

ACTIV, GATPOLY, CONT = layout.layer(1, 0), layout.layer(5, 0), layout.layer(6, 0)
STACK = [layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0), layout.layer(29, 0),
         layout.layer(30, 0), layout.layer(49, 0), layout.layer(50, 0), layout.layer(66, 0),
         layout.layer(67, 0)]
METAL4, VIA4, METAL5 = STACK[6], STACK[7], STACK[8]


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def stack(x, y, layers):
    """a contact and the metals and vias above it, up to the given number of layers"""
    box(CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    for index, layer in enumerate(STACK[:layers]):
        half = 0.095 if index % 2 else 0.2
        box(layer, x - half, y - half, x + half, y + half)


def gate(y, length):
    """a 0.13 x 0.5 um gate, its poly contact up to Metal4, a Metal4 wire of the given length,
    and at the wire's end Metal5 over to a diffusion that only Metal5 joins"""
    box(ACTIV, 0.0, y, 1.0, y + 0.5)
    box(GATPOLY, 0.435, y - 0.2, 0.565, y + 1.4)
    box(GATPOLY, 0.3, y + 1.0, 0.7, y + 1.4)
    stack(0.5, y + 1.2, 7)
    end = 0.5 + length
    box(METAL4, 0.3, y + 1.1, end, y + 1.3)
    box(VIA4, end - 0.2, y + 1.105, end - 0.01, y + 1.295)
    box(METAL5, end - 0.5, y + 1.0, end + 10.0, y + 1.4)
    box(ACTIV, end + 9.0, y + 0.5, end + 11.0, y + 2.5)
    stack(end + 9.7, y + 1.2, 9)


gate(0.0, 100.0)
gate(20.0, 65.5)
layout.write(output)
