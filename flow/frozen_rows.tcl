# Rows are the base's, already cut round the SRAMs and clear of the spine
