// ==========================================================================
// slicer_leak.svh: eight equal bits, then free soft values
// ==========================================================================

// Bits at -20 (lead bit 6 set) every second cycle from step 2, so that the
// eighth bit_valid at step 17 applies the leak; free from step 18.
always @* begin
  if (formal_step < 16'd18) begin
    assume (!align);
    assume (soft_valid == (formal_step >= 16'd2 && !formal_step[0]));
    assume (soft_value == -10'sd20);
  end
end
