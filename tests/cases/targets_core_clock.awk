# Takes the clock pin of core 0 off its leaf of the top's tree and onto the clock port's net, so that the
# partition is clocked far ahead of the top's registers.
/^NETS/ { inside = 1 }
inside && /\( u_core0 clk \)/ { sub(/ \( u_core0 clk \)/, "") }
inside && /^ *- clk \( PIN clk \)/ { sub(/\( PIN clk \)/, "( PIN clk ) ( u_core0 clk )") }
{ print }
