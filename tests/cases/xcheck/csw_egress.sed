# Port register out_valid loses its reset
/if (!rst_n) begin/,/end else begin/{
  /out_valid <= 1'b0;/d
}
