# Takes the reset off the output assembler's out_data register.
/^ *out_data <= '0;$/d
