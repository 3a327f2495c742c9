# Release 1.7's change folded into the RTL, checked against release 1.7's patched synthesis

FOLD_RELEASE := 762ce6f
FOLD_DIR := build/fold
FOLD_RELEASE_DIR := $(FOLD_DIR)/release17
FOLD_RELEASE_SYNTH := $(FOLD_RELEASE_DIR)/synth
FOLD_RELEASE_NETLIST := $(FOLD_RELEASE_SYNTH)/kasungu_ate.v
FOLD_CONE_DIR := $(FOLD_DIR)/cone
FLOW_CLEAN += $(FOLD_DIR)

.PHONY: fold-cone-check

# Release 1.7's RTL and patch from git, patched and synthesized as make synth does
$(FOLD_RELEASE_SYNTH)/inputs.sha256: $(SYNTH_SCRIPT) tools/tools.mk $(KIT_LIBS_SLOW) $(KIT_LEFS) FORCE
	$(call write_stamp,'$(SYNTH_VERSION)' SEGMENTS=$(SEGMENTS) release=$(FOLD_RELEASE))

$(FOLD_RELEASE_NETLIST): $(FOLD_RELEASE_SYNTH)/inputs.sha256
	rm -rf $(FOLD_RELEASE_DIR)/rtl $(FOLD_RELEASE_DIR)/eco $(FOLD_RELEASE_DIR)/source.tar
	@git archive -o $(FOLD_RELEASE_DIR)/source.tar $(FOLD_RELEASE) rtl eco/rtl.patch \
	  || { echo "fold-cone-check FAIL: release 1.7's rtl and eco/rtl.patch cannot be read from commit $(FOLD_RELEASE)"; \
	       exit 1; }
	tar -x -f $(FOLD_RELEASE_DIR)/source.tar -C $(FOLD_RELEASE_DIR)
	@cd $(FOLD_RELEASE_DIR) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch \
	  || { echo "fold-cone-check FAIL: eco/rtl.patch of $(FOLD_RELEASE) does not apply with --fuzz=0"; exit 1; }
	$(call synthesize_into,$(FOLD_RELEASE_SYNTH),$(FLOW_SDC),$$(LC_ALL=C ls -d $(FOLD_RELEASE_DIR)/rtl/*.sv))

# Cones that the fold changes
# u_ring_slice.rb_index_status is the new decode flop, which release 1.7 lacks. The status bits clear on it
# instead of on a compare of rb_index_held. The access error lost its redundant compare of rb_index_held, so the
# three registers that take it differ as logic, though not in any state that the slice can reach.
FOLD_CHANGED_CONES := u_ring_slice.rb_index_status u_pixel_front_end.status[*] u_ring_slice.packet_error \
  u_ring_slice.ring_out_data[13] u_ring_slice.ring_status[3]

# Registers that only the RTL's synthesis has, each with the register of release 1.7 whose clock and reset its
# stand-in takes. eqcheck compares only registers that pair one to one, so release 1.7's netlist gets a copy of
# each with its data tied low. Every pin of the stand-in is then a point, and its data differs.
FOLD_STAND_INS := u_ring_slice.rb_index_status:u_ring_slice.rb_index_held[0]

# Writes the golden netlist with the stand-ins, and the registers of one side in one_sided.txt:
# python3 -c "$$FOLD_STAND_IN_SCRIPT" GOLDEN CANDIDATE OUT_DIR STAND_INS
define FOLD_STAND_IN_SCRIPT
import re
import sys

golden_path, candidate_path, out_dir, listed = sys.argv[1:5]
stand_ins = dict(entry.split(':', 1) for entry in listed.split())
instance = re.compile(r'^  (\w+) \\(\S+?)(\$$_\w+_)  \(\n(.*?)\n  \);$$', re.M | re.S)

def registers(text):
    return {match.group(2): match for match in instance.finditer(text)}

def fail(text):
    sys.exit(f'fold-cone-check FAIL: {text}')

golden = open(golden_path).read()
candidate = open(candidate_path).read()
golden_registers = registers(golden)
candidate_registers = registers(candidate)
if not golden_registers or not candidate_registers:
    fail('no register read from one of the netlists')

only_golden = sorted(set(golden_registers) - set(candidate_registers))
only_candidate = sorted(set(candidate_registers) - set(golden_registers))
if only_golden:
    fail(f'registers that only release 1.7 has: {", ".join(only_golden)}')
unlisted = [name for name in only_candidate if name not in stand_ins]
if unlisted:
    fail(f'registers that only the RTL has, without a stand-in: {", ".join(unlisted)}')
stale = [name for name in stand_ins if name not in only_candidate]
if stale:
    fail(f'stand-ins of registers that are not one-sided: {", ".join(stale)}')

blocks = []
for name in only_candidate:
    partner = golden_registers.get(stand_ins[name])
    if partner is None:
        fail(f'{stand_ins[name]}, the stand-in partner of {name}, is not a register of release 1.7')
    own = candidate_registers[name]
    pins = partner.group(4)
    pin_names = lambda text: sorted(re.findall(r'^    [.](\w+)\(', text, re.M))
    if pin_names(pins) != pin_names(own.group(4)) or not re.search(r'[.]D\(', pins) or not re.search(r'[.]Q\(', pins):
        fail(f'{name} and {stand_ins[name]} do not have the same D, Q, clock and reset pins')
    net = f'\\{name} '
    if net in golden:
        fail(f'the net {name} exists in release 1.7')
    pins = re.sub(r'[.]D\([^)]*\)', ".D(1'b0)", pins)
    pins = re.sub(r'[.]Q\([^)]*\)', lambda _: f'.Q({net})', pins)
    blocks.append(f'  wire {net};\n  {own.group(1)} \\{name}{own.group(3)}  (\n{pins}\n  );\n')

end = golden.rindex('endmodule')
with open(f'{out_dir}/golden.v', 'w') as file:
    file.write(golden[:end] + ''.join(blocks) + golden[end:])
with open(f'{out_dir}/one_sided.txt', 'w') as file:
    file.writelines(f'{name} {stand_ins[name]}\n' for name in only_candidate)
endef
export FOLD_STAND_IN_SCRIPT

$(FOLD_CONE_DIR)/stand_ins.sha256: $(FOLD_RELEASE_NETLIST) $(SYNTH_NETLIST) tools/fold.mk FORCE
	$(call write_stamp,'$(FOLD_STAND_INS)')

$(FOLD_CONE_DIR)/golden.v: $(FOLD_CONE_DIR)/stand_ins.sha256
	@python3 -c "$$FOLD_STAND_IN_SCRIPT" $(FOLD_RELEASE_NETLIST) $(SYNTH_NETLIST) $(FOLD_CONE_DIR) '$(FOLD_STAND_INS)'

$(FOLD_CONE_DIR)/inputs.sha256: $(FOLD_CONE_DIR)/golden.v $(SYNTH_NETLIST) $(COMPARISON_SCRIPT) tools/tools.mk \
  $(KIT_LIBS_SLOW) FORCE
	$(call write_stamp,'$(EQUIVALENCE_VERSION)')

$(FOLD_CONE_DIR)/points.txt: $(FOLD_CONE_DIR)/inputs.sha256
	$(call compare_netlists,$(FOLD_CONE_DIR)/golden.v,$(SYNTH_NETLIST),$(FOLD_CONE_DIR))

# Every point not proved equal, and every register of one side, must lie in a changed cone
fold-cone-check: $(FOLD_CONE_DIR)/points.txt
	@test -f $(FOLD_CONE_DIR)/one_sided.txt || { echo "fold-cone-check FAIL: $(FOLD_CONE_DIR)/one_sided.txt is missing"; exit 1; }
	@awk -v cones='$(FOLD_CHANGED_CONES)' ' \
	  function in_cones(name,    i, star, head, tail) { \
	    for (i = 1; i <= count; i++) { \
	      star = index(cone[i], "*"); \
	      if (star == 0) { if (name == cone[i]) return 1; continue } \
	      head = substr(cone[i], 1, star - 1); \
	      tail = substr(cone[i], star + 1); \
	      if (length(name) >= length(head) + length(tail) && index(name, head) == 1 \
	          && substr(name, length(name) - length(tail) + 1) == tail) return 1; \
	    } \
	    return 0 \
	  } \
	  BEGIN { count = split(cones, cone, " ") } \
	  NF != 2 && FILENAME ~ /one_sided/ || NF < 2 { print "fold-cone-check FAIL: unread line " FNR " in " FILENAME ": " $$0; broken = 1; exit 1 } \
	  FILENAME ~ /one_sided/ { \
	    sided++; \
	    names = names (sided > 1 ? ", " : "") $$1; \
	    inside = in_cones($$1); \
	    if (!inside) outside++; \
	    printf "%-9s %-40s %s\n", "one-sided", $$1, inside ? "changed cone" : "OUTSIDE the changed cones"; \
	    next \
	  } \
	  { \
	    points++; \
	    inside = in_cones($$2); \
	    if (!inside) outside++; \
	    printf "%-9s %-40s %-6s %s\n", $$1, $$2, $$3, inside ? "changed cone" : "OUTSIDE the changed cones" \
	  } \
	  END { \
	    if (broken) exit 1; \
	    if (points == 0) { print "fold-cone-check FAIL: every point is proved equal, so the fold changed nothing"; exit 1 } \
	    if (outside > 0) { printf "fold-cone-check FAIL: %d of %d points and one-sided registers lie outside the changed cones\n", outside, points + sided; exit 1 } \
	    printf "fold-cone-check PASS: the %d points not proved equal lie in the changed cones, and so do the registers of one side (%s)\n", \
	      points, sided ? names : "none" }' \
	  $(FOLD_CONE_DIR)/one_sided.txt $<
