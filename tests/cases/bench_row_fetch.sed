# Merge each fragment's first data word with an empty row, as if the frame's partly filled row were never read back
s/    \.fetched(fetch_return),/    .fetched(1'b0),/
