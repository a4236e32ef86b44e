# Takes the reset off the output assembler's out_valid register.
/if (reset || job_start) begin/{
N
s/if (reset || job_start) begin\(\n *out_valid <= 1.b0;\)/if (job_start) begin\1/
}
