# RELEASE 1.1 ECO
# Kept apart from tools.mk, whose content is an input of every stage of release 1.0.

# Words: released netlist, patched netlist, work folder, list of changed registers
ECO_CHANGED_REGISTERS = tools/eco_changed_registers.sh
