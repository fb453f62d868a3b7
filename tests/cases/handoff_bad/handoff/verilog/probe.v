module probe (input a, output y);
  assign y = a;
endmodule
