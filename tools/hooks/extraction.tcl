# Extraction engine of the routed wires

# The router's present engine splits a net's capacitance into ground and coupling otherwise than the
# sign-off's extractor, which put single stages up to 0.11 ns off on release 1.5's layout. Its earlier
# engine gives the sign-off's split and total to within 0.1 %.
set_extraction_version 79f63564
puts "extraction engine of commit 79f63564"
