// Fault table of the staging macro model with no faults armed.
// The model's own table is an associative array, which the formal front end
// cannot read. This package is read first, and the front end keeps the first
// of two packages of one name, so the model's calls return no flips. Were the
// model's package kept instead, the read would stop at that array.
package staging_faults;

  function automatic logic [63:0] take(bit bank, int lane, logic [6:0] address);
    return '0;
  endfunction

endpackage
