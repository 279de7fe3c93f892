// ==========================================================================
// slicer_bits.svh: soft values never in two cycles running
// ==========================================================================

// The slicer's own rule (soft_valid never meets bit_valid)
always @* begin
  if (clean_bit_valid) begin
    assume (!soft_valid);
  end
end
