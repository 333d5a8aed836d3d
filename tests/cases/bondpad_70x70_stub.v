// Bond pad of the pad ring: metal only, with no model in the kit
module bondpad_70x70 (
  inout wire pad
);
endmodule
