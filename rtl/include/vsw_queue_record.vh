// Port record layout of the ordering queue, from CNT_W, CELL_W, SIZE_W, TAG_W and UPSTREAM
// per class: count, head, tail, head size, head tag, eligible, ready, and
// whether the count is non-zero, kept beside it so that the execute
// stage tests a stored bit instead of an 11-bit compare
localparam Q_CNT  = 0;
localparam Q_HEAD = Q_CNT + CNT_W;
localparam Q_TAIL = Q_HEAD + CELL_W;
localparam Q_SIZE = Q_TAIL + CELL_W;
localparam Q_TAG  = Q_SIZE + SIZE_W;
localparam Q_ELIG = Q_TAG + TAG_W;
localparam Q_RDY  = Q_ELIG + 1;
localparam Q_NZ   = Q_RDY + 1;
localparam Q_W    = Q_NZ + 1;

// per credited class: header and data available, header and data consumed
// Available (limit less consumed) is kept instead of the limit, so a credit
// check is one subtraction behind the record read rather than two.
localparam C_HAV  = 0;
localparam C_DAV  = 6;
localparam C_HCON = 16;
localparam C_DCON = 22;
localparam C_W    = 32;

// The posted counters sit right after the queues, so that they share a block
// RAM with the Cpl head tag and lie one block RAM from the NP head tag, which
// the fetch stage compares with them.
localparam R_PENQ = 3 * Q_W;
localparam R_PDEQ = R_PENQ + TAG_W;
localparam R_CRED = R_PDEQ + TAG_W;
localparam FULL_W = R_CRED + 2 * C_W;

// Upstream credits are per class and live in registers, so the stored
// record leaves out the credit fields at its top (one EBR fewer).
localparam REC_W  = UPSTREAM ? FULL_W - 2 * C_W : FULL_W;
