# Masks that change between two releases, from an XOR of their final GDS files

MASK_DIR ?= build/masks
MASK_OLD ?= build/spare/6_final_filled.gds
MASK_NEW ?= build/eco13/6_final_filled.gds
MASK_OUT ?= $(MASK_DIR)/mask_diff.txt
MASK_TOP ?= seaboard_gmp
MASK_THREADS ?= 4
PYTHON_EXE ?= python3

MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py --top $(MASK_TOP) --threads $(MASK_THREADS)

.PHONY: mask-diff mask-diff-bad

# Fails when a layer below Metal1 or a cell placement differs
mask-diff:
	@start=$$(date +%s); \
	$(MASK_DIFF) $(MASK_OLD) $(MASK_NEW) --summary $(MASK_OUT); status=$$?; \
	echo "mask diff: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Planted faults
# Three copies of the old GDS are made: one with a 1 um square of Activ
# added, one with a standard cell moved by one site (0.48 um), and one with a
# 1 um square of Metal3 added. The squares are placed where their layer is
# empty, so that each adds exactly 1 um2 to the XOR. The first two must fail
# on their own change alone, and the third must pass with Metal3 as the only
# mask that changes.
MASK_BAD_DIR = $(MASK_DIR)/bad
MASK_BAD_SOURCE ?= $(MASK_OLD)

define MASK_PLANT
import sys
import klayout.db as db

source, top_name, folder = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
die = top.bbox()
step = 5000


def free_square(layer):
    for x in range(die.left + step, die.right - step, step):
        for y in range(die.bottom + step, die.top - step, step):
            square = db.Box(x, y, x + 1000, y + 1000)
            if top.begin_shapes_rec_overlapping(layer, square.enlarged(500, 500)).at_end():
                return square
    raise SystemExit(f"no free square on layer {layout.get_info(layer)}")


def write_with_square(layer_number, name):
    layer = layout.layer(layer_number, 0)
    shape = top.shapes(layer).insert(free_square(layer))
    layout.write(f"{folder}/{name}.gds")
    shape.delete()


write_with_square(1, "activ")
write_with_square(30, "metal3")

activ = layout.find_layer(1, 0)
instance = next(instance for instance in top.each_inst()
                if not instance.cell.name.startswith("sg13g2_fill") and not instance.bbox(activ).empty())
with open(f"{folder}/moved.expect", "w") as expect:
    expect.write(f"  only in old: {instance.cell.name} {instance.dcplx_trans}\n")
    instance.transform(db.Trans(480, 0))
    expect.write(f"  only in new: {instance.cell.name} {instance.dcplx_trans}\n")
layout.write(f"{folder}/moved.gds")
endef

# $(call mask_bad_diff,CASE) runs the diff of the source against the case's
# copy, and leaves its output and exit status in the case's files.
define mask_bad_diff
	@$(MASK_DIFF) $(MASK_BAD_SOURCE) $(MASK_BAD_DIR)/$(1).gds --summary $(MASK_BAD_DIR)/$(1).txt \
		> $(MASK_BAD_DIR)/$(1).log 2>&1; echo $$? > $(MASK_BAD_DIR)/$(1).status
endef
mask_bad_fault = { cat $(MASK_BAD_DIR)/$(1).log; echo "the diff missed the $(1) fault, or found more"; exit 1; }

mask-diff-bad: export MASK_PLANT_PROGRAM = $(MASK_PLANT)
mask-diff-bad:
	@rm -rf $(MASK_BAD_DIR) && mkdir -p $(MASK_BAD_DIR)
	$(PYTHON_EXE) -c "$$MASK_PLANT_PROGRAM" $(MASK_BAD_SOURCE) $(MASK_TOP) $(MASK_BAD_DIR)

	$(call mask_bad_diff,activ)
	@test "$$(cat $(MASK_BAD_DIR)/activ.status)" = 1 \
		&& test "$$(grep -c '^FAIL ' $(MASK_BAD_DIR)/activ.log)" = 1 \
		&& grep -q "^FAIL layer Activ.drawing 1/0: XOR 1.000 um2 in 1 polygons, 0 texts differ" $(MASK_BAD_DIR)/activ.log \
		&& grep -qx "masks that change: Activ" $(MASK_BAD_DIR)/activ.log \
		|| $(call mask_bad_fault,activ)

	$(call mask_bad_diff,moved)
	@test "$$(cat $(MASK_BAD_DIR)/moved.status)" = 1 \
		&& grep -qx "FAIL placement: 1 instances of cells with base layers only in old, 1 only in new" $(MASK_BAD_DIR)/moved.log \
		&& test "$$(grep -cxF -f $(MASK_BAD_DIR)/moved.expect $(MASK_BAD_DIR)/moved.txt)" = 2 \
		|| $(call mask_bad_fault,moved)

	$(call mask_bad_diff,metal3)
	@test "$$(cat $(MASK_BAD_DIR)/metal3.status)" = 0 \
		&& grep -qx "masks that change: Metal3" $(MASK_BAD_DIR)/metal3.log \
		&& grep -q "^Metal3.drawing .* 1.000 *0  differs$$" $(MASK_BAD_DIR)/metal3.txt \
		|| { cat $(MASK_BAD_DIR)/metal3.log; echo "the diff did not pass the Metal3 change alone"; exit 1; }

	@echo "the diff failed on the planted Activ square and the moved cell, and passed the Metal3 square:"
	@grep -h "^FAIL \|^masks that change" $(MASK_BAD_DIR)/activ.log $(MASK_BAD_DIR)/moved.log $(MASK_BAD_DIR)/metal3.log
	@grep -h "^  only in" $(MASK_BAD_DIR)/moved.txt
