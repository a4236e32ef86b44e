# Bad input for flat timing: the top's extraction without the wires of one input port's net.
# Usage: awk -v net=NAME -f tests/cases/flat_port_net.awk TOP.spef > CASE.spef
# The check must then name the port among the drivers without parasitics.
BEGIN { skipping = 0; removed = 0 }
/^\*NAME_MAP/ { in_map = 1 }
/^\*(PORTS|D_NET)/ { in_map = 0 }
in_map && $1 ~ /^\*[0-9]+$/ && $2 == net { index_name = $1 }
/^\*D_NET / && ($2 == index_name || $2 == net) { skipping = 1; removed = 1 }
{ if (!skipping) print }
skipping && /^\*END/ { skipping = 0 }
END { if (!removed) { print "flat_port_net.awk: no net " net " in the extraction" > "/dev/stderr"; exit 1 } }
