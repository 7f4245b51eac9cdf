# The register behind csr_ack loses its reset: its D pin takes its own QN, so it starts unknown and
# stays so. The X check must see csr_ack unknown after reset.
/\\u_csr\.csr_ack\$/,/;$/{
/\.QN(/{h;s/.*\.QN(\([^)]*\)).*/\1/;x;}
/\.D(/{G;s/\.D([^)]*)\(.*\)\n\(.*\)/.D(\2)\1/;}
}
