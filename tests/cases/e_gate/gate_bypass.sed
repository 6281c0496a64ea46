# Each SRAM gate passes clk straight to its macro
/^  ICGx8DC_ASAP7_75t_R u_icg ($/,/^  );$/c\
  assign gclk = clk;
